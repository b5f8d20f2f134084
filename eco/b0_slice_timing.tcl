# Trial timing of the repeated-child drop

source flow/open.tcl

set out $::env(B0_OUT)
set a0_spef $::env(B0_SPEF)
set loop_through $::env(LOOP_THROUGH)

# Report the slacks that decide the change
proc through_slack {objects {kind -through} {delay max}} {
  set path [lindex [find_timing_paths -path_delay $delay $kind $objects] 0]
  if {$path eq ""} {
    return "none"
  }
  return [format %.1f [get_property $path slack]]
}
proc report_state {label} {
  puts [format "figure b0_%s_setup_wns_slow_ps %.1f" $label [worst_slack -max -scene slow]]
  puts [format "figure b0_%s_hold_wns_fast_ps %.1f" $label [worst_slack -min -scene fast]]
  set loop 1e9
  foreach pattern $::loop_through {
    set loop [expr {min($loop, [through_slack [get_pins $pattern]])}]
  }
  puts [format "figure b0_%s_loop_slack_ps %.1f" $label $loop]
  set nets [get_nets -quiet b0_mask_half_*]
  if {[llength $nets]} {
    puts "figure b0_${label}_mask_select_slack_ps [through_slack $nets]"
    puts "figure b0_${label}_tag_differs_slack_ps [through_slack [get_nets b0_tag_differs]]"
    puts "figure b0_${label}_slot_held_slack_ps [through_slack [get_nets b0_slot_held]]"
    puts "figure b0_${label}_new_keep_slack_ps [through_slack [get_nets b0_keep]]"
    puts "figure b0_${label}_error_d_slack_ps [through_slack [get_nets b0_repeat_d]]"
    puts "figure b0_${label}_error_port_slack_ps [through_slack [get_ports err_repeated_child] -to]"
    puts "figure b0_${label}_error_d_hold_ps [through_slack [get_nets b0_repeat_d] -through min]"
    puts "figure b0_${label}_error_scan_hold_ps [through_slack [get_nets b0_err_repeated_child] -through min]"
  }
  foreach pattern $::loop_through {
    report_checks -path_delay max -through [get_pins $pattern] -fields {fanout cap slew} -digits 1 \
      >> $::out/b0_${label}_loop.rpt
  }
  foreach load $::keep_load_pins {
    report_checks -path_delay max -through [get_pins $load] -fields {fanout cap slew} -digits 1 \
      >> $::out/b0_${label}_keep.rpt
  }
}

# Keep the estimates of the touched nets in a SPEF of their own
proc keep_nets {from to names} {
  set wanted [dict create]
  foreach name $names {
    dict set wanted $name 1
  }
  set input [open $from]
  set output [open $to w]
  set map [dict create]
  set in_map 0
  set keeping 1
  set kept 0
  while {[gets $input line] >= 0} {
    if {[string match {\*NAME_MAP*} $line]} {
      set in_map 1
    } elseif {$in_map && [regexp {^\*(\d+)\s+(\S+)} $line -> index name]} {
      dict set map "*$index" [string map {\\ {}} $name]
    } elseif {[regexp {^\*D_NET\s+(\S+)} $line -> id]} {
      set in_map 0
      set name [expr {[dict exists $map $id] ? [dict get $map $id] : [string map {\\ {}} $id]}]
      set keeping [dict exists $wanted $name]
      incr kept $keeping
    } elseif {[string match {\*PORTS*} $line]} {
      set in_map 0
    }
    if {$keeping} {
      puts $output $line
    }
    if {[string match {\*END*} $line]} {
      set keeping 0
    }
  }
  close $input
  close $output
  return $kept
}

# Time A0 from placement estimates, then from its extraction
file delete -force {*}[glob -nocomplain $out/b0_*_loop.rpt $out/b0_*_keep.rpt]
set keep_load_pins [lmap pin [get_pins -of_objects [get_nets u_match._1410_] -filter "direction == input"] {
  get_full_name $pin
}]
report_state a0_estimated
read_routed_spef $a0_spef
report_state a0_extracted

# Make the connections
source eco/b0_slice_connect.tcl

# Time B0 from placement estimates of every net
estimate_parasitics -placement -spef_file $out/b0_estimated.spef
report_state b0_estimated

# Time B0 from A0's extraction, with estimates on the touched and new nets.
# Tie nets and nets left without loads have no estimate, and keep A0's wires.
set timed_nets {}
foreach name $b0_touched_nets {
  set net [$block findNet $name]
  set loads 0
  set tied 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {$loads && !$tied} {
    lappend timed_nets $name
  } else {
    puts "b0: $name keeps A0's extraction"
  }
}
read_routed_spef $a0_spef
foreach corner $::env(CORNERS) {
  set kept [keep_nets $out/b0_estimated_$corner.spef $out/b0_touched_$corner.spef $timed_nets]
  puts "b0: $kept estimated nets kept for corner $corner"
  if {$kept != [llength $timed_nets]} {
    error "expected [llength $timed_nets] touched nets in the estimates of $corner, found $kept"
  }
  read_spef -corner $corner $out/b0_touched_$corner.spef
}
report_state b0_mixed

# Save the connected design for the function check
write_def $out/b0_connected.def
puts "stage b0 timing wrote $out/b0_connected.def"
