# Clock tree

source flow/open.tcl
source flow/clock_trace.tcl

set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
estimate_parasitics -placement

# Find the nets of the clock ports
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend clock_nets [$bterm getNet]
    }
  }
}

# Find the RAMs' clock gates: each clock pin of a RAM must be driven by a
# clock gate, through buffers at most
proc gate_of {iterm} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set found [driver_of $iterm]
    if {[lindex $found 0] ne "pin"} {
      return {}
    }
    set inst [[lindex $found 1] getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      return $inst
    }
    set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    if {[$master isSequential] || [llength $inputs] != 1} {
      return {}
    }
    set iterm [lindex $inputs 0]
  }
  return {}
}

set ram_pins {}
set ram_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(RAM_MASTERS)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    if {$net in $clock_nets} {
      error "RAM clock pin [$inst getName]/[[$iterm getMTerm] getName] is on the clock port's net, not behind a gate"
    }
    set gate [gate_of $iterm]
    if {$gate ne ""} {
      lappend ram_pins $iterm
      dict lappend ram_gates $gate $iterm
    }
  }
}
puts "figure ram_clock_pins [llength $ram_pins]"
puts "figure ram_clock_gates [dict size $ram_gates]"

# Size each RAM gate to drive its clock pin alone. A macro clock pin loads
# 25 fF, which the smallest clock gate drives with 330 ps of slew, and a
# buffer behind it took the RAMs' lead off the window.
if {[dict size $ram_gates]} {
  set gate_master [$db findMaster $::env(RAM_GATE_CELL)]
  dict for {gate pins} $ram_gates {
    $gate swapMaster $gate_master
  }
  puts "figure ram_gate_cell $::env(RAM_GATE_CELL)"
}

# Stand each gate beside the clock pin that it drives, so that the gated
# clock has no wire to speak of and the tree alone sets the RAMs' lead. The
# gates stand a few microns out from the macro's edge, since right at the
# pins they crowded the macro's pin access into overflow.
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set offset [expr {[dict size $ram_gates] ? round($::env(RAM_GATE_OFFSET) * [$block getDbUnitsPerMicron]) : 0}]
dict for {gate pins} $ram_gates {
  set sum_x 0
  set sum_y 0
  foreach iterm $pins {
    lassign [pin_center $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $pins]}]
  set y [expr {$sum_y / [llength $pins]}]
  set macro [[lindex $pins 0] getInst]
  set box [$macro getBBox]
  set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
  switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
    0 {set x [expr {[$box xMin] - $offset}]}
    1 {set x [expr {[$box xMax] + $offset}]}
    2 {set y [expr {[$box yMin] - $offset}]}
    3 {set y [expr {[$box yMax] + $offset}]}
  }
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}
if {[dict size $ram_gates]} {
  detailed_placement
}
set farthest 0
dict for {gate pins} $ram_gates {
  set gate_box [$gate getBBox]
  foreach iterm $pins {
    lassign [pin_center $iterm] x y
    set distance [expr {abs(([$gate_box xMin] + [$gate_box xMax]) / 2 - $x) + abs(([$gate_box yMin] + [$gate_box yMax]) / 2 - $y)}]
    set farthest [expr {max($farthest, $distance)}]
  }
}
puts [format "figure ram_gate_distance_um %.2f" [to_microns $farthest]]

# Take the RAM gates' clock pins off the register tree, so that the tree
# builder balances the registers alone; the gates get a tree of their own below.
set ram_sinks {}
dict for {gate pins} $ram_gates {
  set iterm [$gate findITerm CLK]
  set net [$iterm getNet]
  if {$net eq "NULL" || $net ni $clock_nets} {
    error "RAM clock gate [$gate getName] is not clocked from the clock port's net"
  }
  lappend ram_sinks [list $iterm $net]
  $iterm disconnect
}
puts "figure ram_gates_off_tree [llength $ram_sinks]"

# Build the tree with bounded skew and slew
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW)
estimate_parasitics -placement
set ::clock_tree_built 1

# Read a pin's clock arrival at one corner, midway between early and late
proc midway_arrival {pin corner} {
  set text [with_output_to_variable report [list report_arrival -scene $corner -digits 3 $pin]]
  set report [string map {\n " "} $report]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
    return {}
  }
  return [expr {($early + $late) / 2.0}]
}

# Read a RAM pin's lead on the registers' mean arrival at one corner
proc ram_lead {ram_pin corner} {
  set arrival [midway_arrival $ram_pin $corner]
  if {$arrival eq ""} {
    error "no clock arrival at RAM clock pin [get_full_name $ram_pin] at $corner"
  }
  return [expr {[mean_clock_arrival clk $corner] - $arrival}]
}

# Put a chain of buffers between the port's net and the RAM tree's root,
# taking away the chain that stands
proc build_chain {length name port_net ram_root} {
  set block [ord::get_db_block]
  for {set stage 1} {[set buffer [$block findInst "ram_clock_delay_$stage"]] ne "NULL"} {incr stage} {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  set root_input [$ram_root findITerm A]
  if {[$root_input getNet] ne "NULL"} {
    $root_input disconnect
  }
  set feed $port_net
  for {set stage 1} {$stage <= $length} {incr stage} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $name] "ram_clock_delay_$stage"]
    $buffer setLocation {*}[$ram_root getLocation]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "ram_clock_delay_${stage}_clk"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    set feed $net
  }
  $root_input connect $feed
  estimate_parasitics -placement
}

# Build the RAM gates a tree of their own from a root buffer beside the
# register tree's root, on the clock port's net
if {[llength $ram_sinks]} {
  set port_net [lindex $ram_sinks 0 1]
  set tree_root {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      set tree_root [$iterm getInst]
    }
  }
  set ram_root [odb::dbInst_create $block [$db findMaster $::env(RAM_ROOT_BUFFER)] ram_clock_root]
  $ram_root setLocation {*}[$tree_root getLocation]
  $ram_root setPlacementStatus PLACED
  set ram_net [odb::dbNet_create $block ram_clock]
  $ram_net setSigType CLOCK
  foreach sink $ram_sinks {
    [lindex $sink 0] connect $ram_net
  }
  [$ram_root findITerm A] connect $port_net
  [$ram_root findITerm Y] connect $ram_net
  clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -max_skew $::env(RAM_TREE_SKEW) -max_slew $::env(CTS_MAX_SLEW) \
    -clk_nets [list [$ram_net getName]]
  estimate_parasitics -placement

  # Size the RAM tree's root and delay it by the chain, choosing the pair
  # that brings the lead at the pin that RAM_LEAD_PIN names nearest the
  # middle of the window at the first corner with every RAM pin inside it.
  # That pin starts the slot loop, whose reserve falls with its lead. The
  # chain stands beside the root on short wires, so that at the other
  # corners the lead keeps about its share of the registers' insertion.
  set lead_corner [lindex $::env(CORNERS) 0]
  set ram_pin [get_pins $::env(RAM_LEAD_PIN)]
  if {[llength $ram_pin] != 1} {
    error "RAM_LEAD_PIN $::env(RAM_LEAD_PIN) names [llength $ram_pin] pins, not one"
  }
  set all_pins [lmap iterm $ram_pins {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  set register_mean [mean_clock_arrival clk $lead_corner]
  proc pin_lead {pin corner mean} {
    set arrival [midway_arrival $pin $corner]
    if {$arrival eq ""} {
      error "no clock arrival at RAM clock pin [get_full_name $pin] at $corner"
    }
    return [expr {$mean - $arrival}]
  }
  lassign $::env(RAM_CLOCK_LEAD) lead_low lead_high
  set lead_target [expr {($lead_low + $lead_high) / 2.0}]
  set choices [list [list 0 {}]]
  foreach name $::env(RAM_DELAY_BUFFERS) {
    for {set length 1} {$length <= $::env(RAM_DELAY_STAGES)} {incr length} {
      lappend choices [list $length $name]
    }
  }
  set best {}
  foreach root $::env(RAM_ROOT_BUFFERS) {
    $ram_root swapMaster [$db findMaster $root]
    foreach choice $choices {
      lassign $choice length name
      build_chain $length $name $port_net $ram_root
      set leads [lmap pin $all_pins {pin_lead $pin $lead_corner $register_mean}]
      set lead [pin_lead $ram_pin $lead_corner $register_mean]
      set inside [expr {[tcl::mathfunc::min {*}$leads] >= $lead_low && [tcl::mathfunc::max {*}$leads] <= $lead_high}]
      puts [format "RAM clock from %s behind %d %s: %.1f ps ahead at the lead pin, %.1f to %.1f ps at all RAM pins" \
        $root $length [expr {$length ? $name : "buffers"}] $lead [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
      set score [expr {(1 - $inside) * 1000 + abs($lead - $lead_target)}]
      if {$best eq "" || $score < [lindex $best 0]} {
        set best [list $score $root $length $name]
      }
    }
  }
  lassign $best score root length name
  $ram_root swapMaster [$db findMaster $root]
  build_chain $length $name $port_net $ram_root
  puts [format "figure ram_clock_delay %s %d %s" $root $length $name]
}

# Legalize both trees and the chain
detailed_placement
check_placement

# Check that every clock gate takes its test enable from scan_en
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set found [source_of [$inst findITerm SE]]
  if {$found ne {port scan_en}} {
    lassign $found kind object
    if {$kind in {logic register}} {
      set object [$object getName]
    }
    error "clock gate [$inst getName] takes its test enable from $kind $object, not scan_en"
  }
  incr gates
}
puts "figure clock_gates_on_scan_en $gates"

# Time the built tree: the port budgets now count from the mean arrival
estimate_parasitics -placement
read_modes
report_clock_skew
puts [format "figure setup_wns_ps %.1f" [worst_timed_slack -max]]
puts [format "figure hold_wns_ps %.1f" [worst_timed_slack -min]]
source scripts/clock_report.tcl

# Hold the lead at the RAMs' own clock pins to its window at the first corner
if {[llength $ram_pins]} {
  set leads {}
  foreach iterm $ram_pins {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    lappend leads [ram_lead $pin $lead_corner]
  }
  set least [tcl::mathfunc::min {*}$leads]
  set most [tcl::mathfunc::max {*}$leads]
  puts [format "figure ram_clock_lead_ps %.1f %.1f" $least $most]
  if {$least < $lead_low || $most > $lead_high} {
    error [format "RAM clock lead %.1f to %.1f ps lies outside %s to %s ps" $least $most $lead_low $lead_high]
  }
}

save_stage
