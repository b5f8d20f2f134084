# Routed layout and reports

source flow/open.tcl

set out $::env(BUILD_DIR)

# Write the layout before extraction, which leaves out the router's patches
global_connect
write_def $out/final.def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $out/final.v
save_stage

# Extract the routed wires, and time them as sign-off does, from the SPEF
set_extraction_rules_file $::env(RCX_RULES)
extract_parasitics
write_spef $out/final.spef
read_spef $out/final.spef

# Timing on the extracted wires
foreach corner $::env(CORNERS) {
  puts [format "figure setup_wns_%s_ps %.1f" $corner [worst_slack -max -scene $corner]]
  puts [format "figure hold_wns_%s_ps %.1f" $corner [worst_slack -min -scene $corner]]
}
puts [format "figure setup_tns_ps %.1f" [total_negative_slack -max]]
puts [format "figure hold_tns_ps %.1f" [total_negative_slack -min]]
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $out/routed_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/routed_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/routed_electrical.rpt
source scripts/clock_report.tcl

# Time the loop that the first late change enters
if {[info exists ::env(LOOP_THROUGH)] && $::env(LOOP_THROUGH) ne ""} {
  set loop_slack 1e9
  foreach pattern $::env(LOOP_THROUGH) {
    set path [lindex [find_timing_paths -path_delay max -through [get_pins $pattern]] 0]
    set loop_slack [expr {min($loop_slack, [get_property $path slack])}]
  }
  puts [format "figure loop_slack_ps %.1f" $loop_slack]
}

# Cell area, without fill and taps
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in $::env(PHYSICAL_CELLS)} {
    continue
  }
  set cell_area [expr {$cell_area + [to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
  incr cells
}
puts [format "figure cells %d" $cells]
puts [format "figure cell_area_um2 %.1f" $cell_area]
puts "stage final wrote $out/final.def"
