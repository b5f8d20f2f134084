# Hand-off timing session

set level $::env(TOP)
set constraints $::env(TIMING_CONSTRAINTS)
puts "handoff timing of $level, mode $::env(TIMING_MODE), corner $::env(TIMING_CORNER), $constraints constraints"
puts "constraints file $::env(TIMING_SDC)"

# Read one corner's Liberty and the hand-off netlist with its extraction
suppress_msg 1212
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_verilog $::env(TIMING_NETLIST)
if {![link_design -no_black_boxes $level]} {
  error "a cell of $::env(TIMING_NETLIST) is in no Liberty file read"
}
read_spef $::env(TIMING_SPEF)

# Read the constraints. The design's own resolve their port delays through
# the sign-off helper, which needs the tree marked as built. The hand-off
# file is read with nothing set up.
if {$constraints eq "design"} {
  set ::clock_tree_built 1
  read_sdc $::env(TIMING_SDC)
  set_propagated_clock [all_clocks]
} elseif {$constraints eq "handoff"} {
  read_sdc $::env(TIMING_SDC)
} else {
  error "constraints must be design or handoff, not $constraints"
}

# Read the extraction again, as sign-off does, because a port load that was
# set after the extraction can be timed wrongly until then
read_spef $::env(TIMING_SPEF)

# Worst slack of the paths that start at the inputs or end at the outputs
proc port_slack {delay side ports} {
  set paths [find_timing_paths -path_delay $delay $side $ports -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "found no timed $delay path $side the ports"
  }
  return [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}

# Print the summary
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
puts [format "figure setup_ps %.3f" [worst_slack -max]]
puts [format "figure hold_ps %.3f" [worst_slack -min]]
puts [format "figure input_setup_ps %.3f" [port_slack max -from $inputs]]
puts [format "figure input_hold_ps %.3f" [port_slack min -from $inputs]]
puts [format "figure output_setup_ps %.3f" [port_slack max -to $outputs]]
puts [format "figure output_hold_ps %.3f" [port_slack min -to $outputs]]
puts "handoff timing done"
