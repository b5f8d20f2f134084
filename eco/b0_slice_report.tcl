# Timing of the slice's repeated-child drop on the routed extraction: the
# slot loop, the new cells' paths, the error port and the error register's
# scan hold

set loop_through $::env(LOOP_THROUGH)
file delete -force $out/b0_routed_loop.rpt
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
