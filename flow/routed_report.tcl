# Routed timing reports

source flow/open.tcl

set out $::env(BUILD_DIR)

# Time the routed wires from the extraction that sign-off also makes
read_routed_spef $::env(ROUTED_SPEF)

# Timing of the flow's constraints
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

# Time the RAM clock gates' enables, whose clock runs ahead of the RAMs'
# own lead by the gate's delay
if {[info exists ::env(RAM_MASTERS)] && $::env(RAM_MASTERS) ne ""} {
  set gate_enables [get_pins -quiet -hierarchical *u_ram.u_*_gate.u_cell/ENA]
  if {![llength $gate_enables]} {
    error "no RAM clock gate found"
  }
  puts "figure ram_gate_enables [llength $gate_enables]"
  foreach corner $::env(CORNERS) {
    foreach delay {max min} {
      set path [lindex [find_timing_paths -to $gate_enables -path_delay $delay -scene $corner] 0]
      if {$path eq ""} {
        error "no timed path to a RAM clock gate's enable at $corner"
      }
      puts [format "figure ram_gate_enable_%s_%s_ps %.1f %s" [expr {$delay eq "max" ? "setup" : "hold"}] $corner \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
  report_checks -to $gate_enables -path_delay max -scene [lindex $::env(CORNERS) 0] -format full_clock_expanded \
    -digits 1 > $out/routed_ram_gates_$::env(ROUTED_MODE).rpt
}

# Time the loop that the first late change enters
if {[info exists ::env(LOOP_THROUGH)] && $::env(LOOP_THROUGH) ne ""} {
  set loop_slack 1e9
  foreach pattern $::env(LOOP_THROUGH) {
    set path [lindex [find_timing_paths -path_delay max -through [get_pins $pattern]] 0]
    set loop_slack [expr {min($loop_slack, [get_property $path slack])}]
  }
  puts [format "figure loop_slack_ps %.1f" $loop_slack]
}
puts "stage routed report read $::env(ROUTED_SPEF)"
