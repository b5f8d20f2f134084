# Global route

source flow/open.tcl

set out $::env(BUILD_DIR)

# Leave part of each layer's tracks to the detailed router
foreach {layers share} $::env(ROUTING_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layers $share
}

# Route, and stop at overflow with a DEF to look at. The router writes its
# report only where gcells overflow.
file delete -force $out/congestion.rpt
global_route -allow_congestion -congestion_iterations $::env(ROUTING_ITERATIONS) -congestion_report_file $out/congestion.rpt -verbose
set overflow 0
if {[file exists $out/congestion.rpt]} {
  set report [open $out/congestion.rpt]
  set overflow [regexp -all {violation type} [read $report]]
  close $report
}
puts "figure overflow_gcells $overflow"
if {$overflow} {
  write_def $out/congested.def
  error "global route overflows in $overflow gcells; see $out/congestion.rpt and $out/congested.def"
}

# Time the global routes
estimate_parasitics -global_routing
foreach scene [timed_scenes] {
  puts [format "figure routed_estimate_setup_wns_%s_ps %.1f" $scene [worst_slack -max -scene $scene]]
  puts [format "figure routed_estimate_hold_wns_%s_ps %.1f" $scene [worst_slack -min -scene $scene]]
}

# Repair what the wires broke, and route the changed nets again
if {[worst_timed_slack -max] < $::env(SETUP_MARGIN) || [worst_timed_slack -min] < $::env(HOLD_MARGIN)} {
  source $::env(REPAIR_HOOK)
  source $::env(REPAIR_SETTINGS)
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
  unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
  repair_timing -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
  detailed_placement
  global_route -end_incremental -congestion_report_file $out/congestion.rpt
  check_placement
  estimate_parasitics -global_routing
}

# Check antennas; the kit's rules are those of the technology LEF
set antennas [check_antennas -report_file $out/antenna.rpt]
puts "figure antenna_violations $antennas"
if {$antennas} {
  repair_antennas -jumper_only
  set antennas [check_antennas -report_file $out/antenna.rpt]
  puts "figure antenna_violations_after_repair $antennas"
}

# Report timing on the global routes
foreach scene [timed_scenes] {
  puts [format "figure setup_wns_%s_ps %.1f" $scene [worst_slack -max -scene $scene]]
  puts [format "figure hold_wns_%s_ps %.1f" $scene [worst_slack -min -scene $scene]]
}
puts [format "figure setup_tns_ps %.1f" [total_negative_slack -max]]
puts [format "figure hold_tns_ps %.1f" [total_negative_slack -min]]
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $out/global_route_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/global_route_hold.rpt
source scripts/clock_report.tcl

save_stage
