# Placement reports

source flow/open.tcl

set out $::env(BUILD_DIR)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# Timing summary
puts [format "figure setup_wns_ps %.1f" [worst_slack -max]]
puts [format "figure setup_tns_ps %.1f" [total_negative_slack -max]]
puts [format "figure hold_wns_ps %.1f" [worst_slack -min]]
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $out/placed_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/placed_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/placed_electrical.rpt
report_logic_depth_histogram -exclude_buffers -exclude_inverters > $out/placed_depth.rpt

# List the worst paths by start, end, slack and the cells between
set paths [open $out/placed_paths.tsv w]
puts $paths "slack_ps\tdepth\tstart\tend\tcells"
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack] {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set inst [get_property [get_cells -of_objects $pin] full_name]
    if {[lindex $cells end] ne $inst} {
      lappend cells $inst
    }
  }
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set depth [expr {max(0, [llength $cells] - 2)}]
  puts $paths [format "%.1f\t%d\t%s\t%s\t%s" [get_property $path_end slack] $depth $start $end [join $cells " "]]
}
close $paths

# Time the loop that the first late change enters
if {[info exists ::env(LOOP_THROUGH)] && $::env(LOOP_THROUGH) ne ""} {
  set loop_slack 1e9
  foreach pattern $::env(LOOP_THROUGH) {
    set pins [get_pins -quiet $pattern]
    if {![llength $pins]} {
      error "no pins match $pattern"
    }
    set slack [get_property [lindex [find_timing_paths -path_delay max -through $pins] 0] slack]
    set loop_slack [expr {min($loop_slack, $slack)}]
  }
  puts [format "figure loop_slack_ps %.1f" $loop_slack]
  report_checks -path_delay max -through [get_pins [lindex $::env(LOOP_THROUGH) 0]] -digits 1 > $out/placed_loop.rpt
}

# Area and utilization over the core
set core [$block getCoreArea]
set core_area [expr {[to_microns [$core dx]] * [to_microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
puts [format "figure cells %d" $cells]
puts [format "figure cell_area_um2 %.1f" $cell_area]
puts [format "figure macro_area_um2 %.1f" $macro_area]
puts [format "figure utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# Global route for congestion; the router writes its report only where gcells overflow
file delete -force $out/placed_congestion.rpt
global_route -allow_congestion -congestion_report_file $out/placed_congestion.rpt
set overflow 0
if {[file exists $out/placed_congestion.rpt]} {
  set report [open $out/placed_congestion.rpt]
  set overflow [regexp -all {violation type} [read $report]]
  close $report
}
puts "figure overflow_gcells $overflow"

# Layout for sign-off and pictures
write_def $out/placed.def
write_verilog $out/placed.v
puts "stage report wrote $out/placed.def"
