# Timing of the top's NO_FREE_SLOT source on the routed extraction, and of
# the slices' repeated-child pins, which B0's slice views time for the first
# time

proc through_slack {delay args} {
  set path [lindex [find_timing_paths -path_delay $delay {*}$args] 0]
  if {$path eq ""} {
    error "no $delay path $args"
  }
  return [get_property $path slack]
}
foreach {label nets} {conflict_pairs {b0_conflict_pair_n_0 b0_conflict_pair_n_1 b0_conflict_pair_n_2} \
    no_free_slot b0_no_free_slot pending_d b0_pending_no_free_slot_d} {
  puts [format "figure b0_routed_%s_setup_ps %.1f" $label [through_slack max -through [get_nets $nets]]]
  puts [format "figure b0_routed_%s_hold_ps %.1f" $label [through_slack min -through [get_nets $nets]]]
}
set repeat_pins [get_pins u_slice*/err_repeated_child]
if {[llength $repeat_pins] != 6} {
  error "expected six slice pins err_repeated_child, found [llength $repeat_pins]"
}
puts [format "figure b0_routed_repeated_child_setup_ps %.1f" [through_slack max -through $repeat_pins]]
puts [format "figure b0_routed_repeated_child_hold_ps %.1f" [through_slack min -through $repeat_pins]]
report_checks -path_delay max -through [get_nets b0_no_free_slot] -fields {fanout cap slew} -digits 1 \
  > $out/b0_routed_no_free_slot.rpt
report_checks -path_delay max -through $repeat_pins -fields {fanout cap slew} -digits 1 \
  > $out/b0_routed_repeated_child.rpt
