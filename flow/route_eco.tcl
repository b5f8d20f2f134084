# ECO on the routed layout

source flow/open.tcl

# Time the routed wires as the final stage does, from a SPEF of their
# extraction
set_extraction_rules_file $::env(RCX_RULES)
extract_parasitics
write_spef $::env(BUILD_DIR)/eco_start.spef
read_spef $::env(BUILD_DIR)/eco_start.spef
foreach corner $::env(CORNERS) {
  puts [format "figure eco_start_setup_wns_%s_ps %.1f" $corner [worst_slack -max -scene $corner]]
  puts [format "figure eco_start_hold_wns_%s_ps %.1f" $corner [worst_slack -min -scene $corner]]
}

# Repair what routing took from setup and hold, route the changed nets and
# extract again, with the tools' repair settings and their routed repair
source $::env(REPAIR_SETTINGS)
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
source $::env(ROUTED_REPAIR_HOOK)

# Check the routing and legality the ECO left
global_connect
check_placement
set violations [detailed_route_num_drvs]
puts "figure eco_route_violations $violations"
if {$violations} {
  error "the ECO's routing leaves $violations violations"
}

foreach corner $::env(CORNERS) {
  puts [format "figure eco_setup_wns_%s_ps %.1f" $corner [worst_slack -max -scene $corner]]
  puts [format "figure eco_hold_wns_%s_ps %.1f" $corner [worst_slack -min -scene $corner]]
}

save_stage
