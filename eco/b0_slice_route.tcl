# Repeated-child drop, routed

source flow/open.tcl

set out $::env(B0_OUT)
set loop_through $::env(LOOP_THROUGH)
file mkdir $out/logs
file delete -force $out/b0_routed_loop.rpt

# Note every cell's master and place, to hold the ECO to metal
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Make the connections inside an incremental global route
global_route -start_incremental
source eco/b0_slice_connect.tcl

# Take up the wires of every touched net, whose old wires reach pins that moved to other nets
set destroyed 0
foreach name $b0_touched_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "figure b0_wires_destroyed $destroyed"

# Route the touched nets
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $out/b0_route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "figure b0_route_violations $violations"

# Check that every touched net with a load has wire again, and the antenna rules
set wiring_faults 0
foreach name $b0_touched_nets {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    puts "b0: net $name has no wire"
    incr wiring_faults
  }
}
puts "figure b0_wiring_faults $wiring_faults"
set antennas [check_antennas -report_file $out/b0_antenna.rpt]
puts "figure b0_antenna_violations $antennas"

# Check that no cell was added, removed, changed or moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    puts "b0: new cell $name"
    incr moved
    continue
  }
  if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    puts "b0: cell $name changed"
    incr moved
  }
}
incr moved [expr {[dict size $cells_before] - [llength [$block getInsts]]}]
puts "figure b0_cells_changed $moved"
if {$moved} {
  error "the ECO changed $moved cells; it must change metal only"
}

# Save the routed layout
global_connect
write_def $out/b0_routed.def
write_db $out/b0_routed.odb
puts "b0: wrote $out/b0_routed.def"
if {$violations || $wiring_faults || $antennas} {
  error "the ECO's routing leaves $violations violations, $wiring_faults wiring faults and $antennas antenna violations"
}

# Extract the routed layout as the flow does, and time it
exec make -f flow/level.mk LEVEL=$::env(LEVEL) B=$out $out/b0_routed.spef >@ stdout 2>@ stderr
read_routed_spef $out/b0_routed.spef
foreach corner $::env(CORNERS) {
  puts [format "figure b0_routed_setup_wns_%s_ps %.1f" $corner [worst_slack -max -scene $corner]]
  puts [format "figure b0_routed_hold_wns_%s_ps %.1f" $corner [worst_slack -min -scene $corner]]
}
set loop 1e9
foreach pattern $loop_through {
  set path [lindex [find_timing_paths -path_delay max -through [get_pins $pattern]] 0]
  set loop [expr {min($loop, [get_property $path slack])}]
  report_checks -path_delay max -through [get_pins $pattern] -fields {fanout cap slew} -digits 1 \
    >> $out/b0_routed_loop.rpt
}
puts [format "figure b0_routed_loop_slack_ps %.1f" $loop]
foreach {label nets} {mask_select {b0_mask_half_0 b0_mask_half_1} new_keep b0_keep error_d b0_repeat_d} {
  set path [lindex [find_timing_paths -path_delay max -through [get_nets $nets]] 0]
  puts [format "figure b0_routed_%s_slack_ps %.1f" $label [get_property $path slack]]
}
set path [lindex [find_timing_paths -path_delay max -to [get_ports err_repeated_child]] 0]
puts [format "figure b0_routed_error_port_slack_ps %.1f" [get_property $path slack]]
set path [lindex [find_timing_paths -path_delay min -through [get_nets b0_err_repeated_child]] 0]
puts [format "figure b0_routed_error_scan_hold_ps %.1f" [get_property $path slack]]
report_checks -path_delay max -through [get_nets b0_keep] -fields {fanout cap slew} -digits 1 > $out/b0_routed_keep.rpt
puts "stage b0 route timed $out/b0_routed.spef"
