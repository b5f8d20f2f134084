# Repair behind the clock tree

source flow/open.tcl

# Hold the cells that drive revision B0's taps as synthesis made them, so
# that the metal-only change on this layout finds each net and its cell
if {$::env(ECO_TAPS) ne ""} {
  source $::env(ECO_TAPS)
  set held 0
  foreach name [concat {*}[dict values $tap_names]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "B0 tap $name is not in the design"
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setDoNotTouch 1
        incr held
      }
    }
  }
  puts "figure eco_tap_drivers_held $held"
}

# Keep the net between a port and its buffer as it is, so that no repair
# removes the buffer or splits the net; the buffer may still be sized
proc keep_port_buffer {port_net} {
  set_dont_touch [get_nets [$port_net getName]]
}

# Buffer each input port that meets logic or a hardened slice, so that no
# gate or block pin hangs on a port directly; ports that feed registers alone
# keep their single load
set port_buffers 0
foreach port [all_inputs -no_clocks] {
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && (![$master isSequential] || [$master isBlock])} {
      set logic 1
    }
  }
  if {$logic} {
    set name [string map {[ _ ] _} [get_full_name $port]]
    lassign [$bterm getFirstPinLocation] found x y
    insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_nets [$net getName]] \
      -location [list [to_microns $x] [to_microns $y]] -buffer_name ${name}_port_buffer -net_name ${name}_port
    keep_port_buffer [$bterm getNet]
    incr port_buffers
  }
}

# Buffer each output port that logic drives, so that every switching port
# has a buffer of its own, and keep the buffers that synthesis put on tied
# outputs, which a later revision drives; ports driven by a register or a
# tie cell stay as they are, and those that a slice drives are buffered too
foreach port [all_outputs] {
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getMaster]
    }
  }
  set name [string map {[ _ ] _} [get_full_name $port]]
  if {$driver ne "" && [string match BUF* [$driver getName]]} {
    keep_port_buffer $net
    continue
  }
  if {$driver eq "" || ([$driver isSequential] && ![$driver isBlock]) || [string match TIE* [$driver getName]]} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_nets [$net getName]] \
    -location [list [to_microns $x] [to_microns $y]] -buffer_name ${name}_port_buffer -net_name ${name}_port
  keep_port_buffer [$bterm getNet]
  incr port_buffers
}
puts "figure port_buffers $port_buffers"

# Mend slew, load and fanout that the tree left
repair_design

# Repair setup, then hold at both corners, shift paths included, with the
# tools' hooks for the slot loop's margin and the repair settings
source $::env(REPAIR_HOOK)
source $::env(REPAIR_SETTINGS)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_timing -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)

# Legalize
detailed_placement
check_placement

# Report timing after repair
estimate_parasitics -placement
foreach scene [timed_scenes] {
  puts [format "figure setup_wns_%s_ps %.1f" $scene [worst_slack -max -scene $scene]]
  puts [format "figure hold_wns_%s_ps %.1f" $scene [worst_slack -min -scene $scene]]
}
puts [format "figure setup_tns_ps %.1f" [total_negative_slack -max]]
source scripts/clock_report.tcl

save_stage
