# Scan flop swap

source flow/open.tcl

source flow/clock_trace.tcl

set flops [find_flops $block]

# Keep synchronizer stages plain. A first stage samples a register of another
# clock and drives nothing but the D pin of one register of its own clock,
# the second stage. Data registers that load across a handshake read other
# logic as well, or feed more than one pin, and are scanned.
set synchronizers {}
dict for {inst clock} $flops {
  set found [source_of [$inst findITerm D]]
  if {[lindex $found 0] ne "register" || ![dict exists $flops [lindex $found 1]]} {
    continue
  }
  if {[dict get $flops [lindex $found 1]] eq $clock} {
    continue
  }
  set loads [loads_of [$inst findITerm QN]]
  if {[llength $loads] != 1 || [lindex $loads 0] eq "port"} {
    continue
  }
  set second [[lindex $loads 0] getInst]
  if {[[lindex $loads 0] getMTerm] ne "NULL" && [[[lindex $loads 0] getMTerm] getName] eq "D"
      && [dict exists $flops $second] && [dict get $flops $second] eq $clock} {
    dict set synchronizers $inst first
    dict set synchronizers $second second
  }
}
puts "figure synchronizer_stages [dict size $synchronizers]"

# Swap each plain rising-edge flop for its scan twin and hang it on scan_en
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}
set swapped 0
set kept {}
dict for {inst clock} $flops {
  set master_name [[$inst getMaster] getName]
  if {[dict exists $synchronizers $inst]} {
    dict lappend kept synchronizer [$inst getName]
    continue
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    dict lappend kept $master_name [$inst getName]
    continue
  }
  set twin [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"]
  if {$twin eq "NULL"} {
    error "no scan twin for $master_name"
  }

  # Build the twin beside the flop, move its nets over, and give it the flop's name
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block $twin "${name}_scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}
puts "figure scan_flops $swapped"
dict for {reason names} $kept {
  puts "figure plain_flops $reason [llength $names]"
  foreach name [lrange $names 0 9] {
    puts "  $name"
  }
}

save_stage
