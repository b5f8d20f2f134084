# Hold slack by wire model

# Open the routed level at one corner in the flow's way: placement estimates
# of the routed netlist, then the mode's constraints
if {![info exists ::env(CLOCK_TREE_BUILT)] || [llength $::env(CORNERS)] != 1} {
  error "time one corner behind the built tree: set CLOCK_TREE_BUILT and a single corner in CORNERS"
}
source flow/open.tcl
set mode $::env(CORR_MODE)
set corner $::env(CORNERS)
set spef $::env(CORR_SPEF)
set out $::env(CORR_OUT)
puts "hold correlation of $::env(TOP), mode $mode, corner $corner"

# Take the worst hold path of every endpoint: slack in ps, the endpoint's
# cell and pin, and the startpoint with its cell. Query nothing else while
# path ends are held, because the next search frees them.
proc cell_of {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  return [get_property [$pin instance] ref_name]
}

proc worst_holds {label} {
  set started [clock seconds]
  set found [dict create]
  set path_ends [find_timing_paths -path_delay min -group_path_count 1000000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
  foreach path_end $path_ends {
    set end [get_property $path_end endpoint]
    set name [get_full_name $end]
    set slack [expr {[$path_end slack] * 1e12}]
    if {[dict exists $found $name] && [lindex [dict get $found $name] 0] <= $slack} {
      continue
    }
    if {[$end is_top_level_port]} {
      set end_pin port
    } else {
      set end_pin [get_property $end lib_pin_name]
    }
    set start [get_property $path_end startpoint]
    dict set found $name [list $slack [cell_of $end] $end_pin [get_full_name $start] [cell_of $start]]
  }
  if {![dict size $found]} {
    error "$label: no endpoint has a hold check"
  }
  set worst [tcl::mathfunc::min {*}[lmap record [dict values $found] {lindex $record 0}]]
  puts [format "figure %s_hold_endpoints %d" $label [dict size $found]]
  puts [format "figure %s_hold_wns_ps %.1f" $label $worst]
  puts "$label: [dict size $found] endpoints in [expr {[clock seconds] - $started}] s"
  return $found
}

# Count the switching nets with loads and no parasitics; outputs that drive
# nothing (whose net is NULL here) and nets held constant are left out
proc unannotated_nets {label} {
  with_output_to_variable text [list report_parasitic_annotation -report_unannotated]
  if {![regexp {Found \d+ unannotated drivers} $text]} {
    error "$label: no count of unannotated drivers in the annotation report"
  }
  set count 0
  foreach line [split $text \n] {
    set driver [string trim $line]
    if {$driver eq "" || [string match Found* $driver]} {
      continue
    }
    set pin [get_pins -quiet $driver]
    set port [get_ports -quiet $driver]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {$port ne ""} {
      set net [get_nets -quiet -of_objects $port]
    } else {
      error "$label: driver $driver of the annotation report is not in the design"
    }
    if {$net in {"" NULL} || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      continue
    }
    if {$pin ne "" && [sta::pin_sim_logic_value $pin] in {0 1}} {
      continue
    }
    if {[incr count] <= 10} {
      puts "$label: no parasitics on [get_full_name $net], driven by $driver"
    }
  }
  puts [format "figure %s_unannotated_nets %d" $label $count]
  return $count
}

# Time the placement estimates
set unannotated [dict create]
dict set unannotated placement [unannotated_nets placement]
set placement [worst_holds placement]

# Time the global routes that the database keeps, as the global route stage
# estimates them behind its own constraints
estimate_parasitics -global_routing
dict set unannotated global_route [unannotated_nets global_route]
set global_route [worst_holds global_route]

# Check that the extraction holds every routed net of the database and no
# other, because read_spef leaves a net that the file lacks on its estimate.
# Names are compared without their escapes, which the two spell apart.
set started [clock seconds]
set names [dict create]
set extracted_nets [dict create]
set in_map 0
set handle [open $spef]
while {[gets $handle line] >= 0} {
  if {[string range $line 0 5] eq "*D_NET"} {
    set key [lindex $line 1]
    if {[dict exists $names $key]} {
      set key [dict get $names $key]
    }
    dict set extracted_nets [string map {\\ {}} $key] 1
  } elseif {$line eq "*NAME_MAP"} {
    set in_map 1
  } elseif {$in_map && [regexp {^\*(\d+)\s+(\S+)$} $line -> index name]} {
    dict set names *$index $name
  } elseif {[string index $line 0] eq "*"} {
    set in_map 0
  }
}
close $handle
puts "read [dict size $extracted_nets] nets of $spef in [expr {[clock seconds] - $started}] s"

# Match the database's routed nets with the extraction's
set routed 0
set missing {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  incr routed
  set name [string map {\\ {}} [$net getName]]
  if {[dict exists $extracted_nets $name]} {
    dict unset extracted_nets $name
  } else {
    lappend missing [$net getName]
  }
}
puts [format "figure routed_nets %d" $routed]
puts [format "figure routed_nets_not_extracted %d" [llength $missing]]
puts [format "figure extracted_nets_not_routed %d" [dict size $extracted_nets]]
if {[llength $missing]} {
  error "$spef lacks [llength $missing] routed nets, such as [lindex $missing 0]"
}
if {[dict size $extracted_nets]} {
  error "$spef holds [dict size $extracted_nets] nets that are not routed here, such as [lindex [dict keys $extracted_nets] 0]"
}

# Time sign-off's extraction with the constraints read again behind it
read_spef $spef
read_sdc $::env(FLOW_SDC)
puts "read $spef and $::env(FLOW_SDC) again"
dict set unannotated extracted [unannotated_nets extracted]
set extracted [worst_holds extracted]

# Stop where a model leaves nets bare or times other endpoints than the extraction
dict for {label count} $unannotated {
  if {$count} {
    error "$label: $count switching nets without parasitics"
  }
}
foreach {label found} [list placement $placement global_route $global_route] {
  foreach name [dict keys $found] {
    if {![dict exists $extracted $name]} {
      error "$label times $name, which the extraction does not"
    }
  }
  if {[dict size $found] != [dict size $extracted]} {
    error "$label times [dict size $found] endpoints and the extraction [dict size $extracted]"
  }
}

# Write one line an endpoint, with the extraction's worst path
set handle [open $out.part w]
puts $handle "# generated by scripts/hold_correlation.tcl for $::env(TOP), mode $mode, corner $corner, from $spef"
puts $handle [join {endpoint end_cell end_pin start start_cell placement_ps global_route_ps extracted_ps} \t]
foreach name [lsort [dict keys $extracted]] {
  lassign [dict get $extracted $name] slack end_cell end_pin start start_cell
  puts $handle [join [list $name $end_cell $end_pin $start $start_cell \
    [format %.3f [lindex [dict get $placement $name] 0]] \
    [format %.3f [lindex [dict get $global_route $name] 0]] [format %.3f $slack]] \t]
}
close $handle
file rename -force $out.part $out
puts "hold correlation wrote $out"
