# Revision B0 of a level: spare cells connected on A0's routed database and
# the touched nets routed again. B0_CONNECT makes the change and B0_REPORT
# times it on the routed extraction.

source flow/open.tcl

set out $::env(B0_OUT)
file mkdir $out/logs

# Note every cell's master and place, to hold the ECO to metal
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Make the connections inside an incremental global route
global_route -start_incremental
source $::env(B0_CONNECT)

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
source $::env(B0_REPORT)
puts "stage b0 route timed $out/b0_routed.spef"
