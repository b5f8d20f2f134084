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

# Take the RAM clock pins off the register tree, so that the tree builder
# balances the registers alone; the RAMs get a tree of their own below.
set ram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(RAM_MASTERS)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && $net in $clock_nets} {
      dict lappend ram_pins $inst [list $iterm $net]
      $iterm disconnect
    }
  }
}
puts "figure ram_clock_pins_off_tree [llength [concat {*}[dict values $ram_pins]]]"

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
  return [expr {[mean_clock_arrival clk $corner] - [midway_arrival $ram_pin $corner]}]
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

# Build the RAMs a tree of their own from a root buffer beside the register
# tree's root, on the clock port's net
if {[dict size $ram_pins]} {
  set port_net [lindex [dict values $ram_pins] 0 0 1]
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
  dict for {inst hookups} $ram_pins {
    foreach hookup $hookups {
      [lindex $hookup 0] connect $ram_net
    }
  }
  [$ram_root findITerm A] connect $port_net
  [$ram_root findITerm Y] connect $ram_net
  clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -max_skew $::env(RAM_TREE_SKEW) -max_slew $::env(CTS_MAX_SLEW) \
    -clk_nets [list [$ram_net getName]]
  estimate_parasitics -placement

  # Delay the RAM tree by the chain, of the length and size that bring the
  # RAMs' lead nearest the middle of the window at the first corner. The
  # chain stands beside the root on short wires, so that at the other corners
  # the lead keeps about its share of the registers' insertion.
  set inst [lindex [dict keys $ram_pins] 0]
  set ram_pin [get_pins [$inst getName]/[[[lindex [dict get $ram_pins $inst] 0 0] getMTerm] getName]]
  set lead_corner [lindex $::env(CORNERS) 0]
  lassign $::env(RAM_CLOCK_LEAD) lead_low lead_high
  set lead_target [expr {($lead_low + $lead_high) / 2.0}]
  set best [list [ram_lead $ram_pin $lead_corner] 0 {}]
  foreach name $::env(RAM_DELAY_BUFFERS) {
    for {set length 1} {$length <= $::env(RAM_DELAY_STAGES)} {incr length} {
      build_chain $length $name $port_net $ram_root
      set lead [ram_lead $ram_pin $lead_corner]
      puts [format "RAM clock behind %d %s: %.1f ps ahead of the registers" $length $name $lead]
      if {abs($lead - $lead_target) < abs([lindex $best 0] - $lead_target)} {
        set best [list $lead $length $name]
      }
    }
  }
  lassign $best lead length name
  build_chain $length $name $port_net $ram_root
  puts [format "figure ram_clock_delay %d %s" $length $name]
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

# Hold the RAMs' lead to its window at the first corner
if {[dict size $ram_pins]} {
  set leads {}
  dict for {inst hookups} $ram_pins {
    foreach hookup $hookups {
      set pin [get_pins [$inst getName]/[[[lindex $hookup 0] getMTerm] getName]]
      lappend leads [ram_lead $pin $lead_corner]
    }
  }
  set least [tcl::mathfunc::min {*}$leads]
  set most [tcl::mathfunc::max {*}$leads]
  puts [format "figure ram_clock_lead_ps %.1f %.1f" $least $most]
  if {$least < $lead_low || $most > $lead_high} {
    error [format "RAM clock lead %.1f to %.1f ps lies outside %s to %s ps" $least $most $lead_low $lead_high]
  }
}

save_stage
