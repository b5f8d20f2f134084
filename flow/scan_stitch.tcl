# Scan stitch by location

source flow/open.tcl
source flow/clock_trace.tcl

set site [[lindex [$block getRows] 0] getSite]
set band [expr {4 * [$site getHeight]}]

# Gather the scan flops of each clock
set members {}
dict for {inst clock} [find_flops $block] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    dict lappend members $clock $inst
  }
}

# Order flops up one half of a strip and down the other, in serpentine bands,
# so that a chain starts and ends near the south edge.
proc order_strip {insts x_mid band} {
  set up {}
  set down {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    if {$x < $x_mid} {
      lappend up [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    } else {
      lappend down [list $row [expr {$row % 2 ? $x : -$x}] $inst]
    }
  }
  set up [lsort -integer -index 1 $up]
  set up [lsort -integer -index 0 $up]
  set down [lsort -integer -index 1 $down]
  set down [lsort -integer -decreasing -index 0 $down]
  return [lmap item [concat $up $down] {lindex $item 2}]
}

# Split each clock's flops into strips of equal count from west to east, one a chain
set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
set chain_ports $::env(SCAN_CHAIN_PORTS)
set chains {}
foreach clock [lsort -unique $chain_clocks] {
  if {![dict exists $members $clock]} {
    error "no scan flops on clock $clock"
  }
  set indexes [lsearch -all $chain_clocks $clock]
  set by_x [lsort -integer -index 0 [lmap inst [dict get $members $clock] {
    list [lindex [$inst getLocation] 0] $inst
  }]]
  set count [llength $by_x]
  set strips [llength $indexes]
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$strip * $count / $strips}]
    set last [expr {($strip + 1) * $count / $strips - 1}]
    set insts [lmap item [lrange $by_x $first $last] {lindex $item 1}]
    set x_mid [expr {([lindex $by_x $first 0] + [lindex $by_x $last 0]) / 2}]
    dict set chains [lindex $chain_ports [lindex $indexes $strip]] [order_strip $insts $x_mid $band]
  }
}

# Connect each chain from its scan_in port through SI and QN to its scan_out port
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set tied_nets {}
dict for {port insts} $chains {
  set head [$block findBTerm "scan_in\[$port\]"]
  set tail [$block findBTerm "scan_out\[$port\]"]
  if {$head eq "NULL" || $tail eq "NULL"} {
    error "no scan ports for chain $port"
  }
  set previous [$head getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$port\]"]
    $head connect $previous
  }
  foreach inst $insts {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }

  # Drive the scan_out port through a buffer beside the last flop, on a net of its own
  set tied [$tail getNet]
  if {$tied ne "NULL"} {
    $tail disconnect
    lappend tied_nets $tied
  }
  set out_net [odb::dbNet_create $block "scan_out_$port"]
  $tail connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$port"]
  lassign [[lindex $insts end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  puts "figure scan_chain $port [lindex $chain_clocks [lsearch $chain_ports $port]] [llength $insts]"
}

# Remove what held the scan outputs low: a net that nothing reads, its buffer or tie cell, and so on back
proc remove_unread {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    if {[$inst isDoNotTouch]} {
      continue
    }
    set inputs [lmap iterm [$inst getITerms] {
      expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}
    }]
    puts "removed [[$inst getMaster] getName] [$inst getName], which drove a scan output"
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unread $input
    }
  }
}
foreach net $tied_nets {
  remove_unread $net
}

# Fail on scan flops that no chain reached
set unstitched 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr unstitched
  }
}
if {$unstitched} {
  error "$unstitched scan flops are on no chain"
}

global_connect
save_stage
