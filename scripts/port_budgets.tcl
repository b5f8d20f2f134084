# Slice input arrivals in the flat engine

set_thread_count $::env(PNR_THREADS)
set corner $::env(FLAT_CORNER)
set out $::env(BUDGET_OUT)
set slice_master $::env(FLAT_SLICE)
puts "port budgets of $::env(TOP), corner $corner, constraints $::env(FLAT_SDC)"
set started [clock milliseconds]

# Read one corner alone, as the flat timing does
define_corners $corner
foreach lib $::env(FLAT_LIBS) {
  read_liberty -corner $corner $lib
}

# Link the top's netlist with the slice's netlist as a module
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_design -hier -no_black_boxes $::env(TOP)]} {
  error "a cell of the netlists is in no Liberty file read"
}
set slices [get_cells -filter "ref_name == $slice_master"]
if {![llength $slices]} {
  error "no instance of $slice_master in $::env(FLAT_TOP_NETLIST)"
}

# Annotate the top's wires, then each slice copy's from the slice's own extraction
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
}

# Read the functional constraints behind the built trees
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set clock [get_clocks clk]
set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
report_worst_slack -min -digits 2
puts "read and timed in [expr {([clock milliseconds] - $started) / 1000.0}] s"

# Read a register's clock arrival, midway between early and late, in ps
proc midway_arrival {pin corner rise} {
  with_output_to_variable report [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
    return {}
  }
  return [expr {($early + $late) / 2.0 - $rise}]
}

# Take the clock pins of the rising-edge registers, less macros and clock
# gates, as the constraints' mean clock arrival does, and group them by copy
set copies [lmap slice $slices {get_full_name $slice}]
set all_latencies {}
set copy_latencies {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[get_property $cell is_macro]} {
    continue
  }
  if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $output}]} {
    continue
  }
  set latency [midway_arrival $pin $corner $rise]
  if {$latency eq ""} {
    continue
  }
  lappend all_latencies $latency
  set copy [lindex [split [get_full_name $cell] /] 0]
  if {$copy in $copies} {
    dict lappend copy_latencies $copy $latency
  }
}

# Check the whole design's mean against the constraints' own, so that both
# take the same registers and the same midpoint
set mean_all [expr {[tcl::mathop::+ {*}$all_latencies] / double([llength $all_latencies])}]
set mean_sdc [mean_clock_arrival clk $corner]
puts [format "mean clock arrival of %d registers %.3f ps, by the constraints %.3f ps" \
  [llength $all_latencies] $mean_all $mean_sdc]
if {abs($mean_all - $mean_sdc) > 0.001} {
  error "the mean clock arrival differs from that of the constraints by [expr {$mean_all - $mean_sdc}] ps"
}
set copy_mean {}
foreach copy $copies {
  if {![dict exists $copy_latencies $copy]} {
    error "no clocked register found in $copy"
  }
  set latencies [dict get $copy_latencies $copy]
  dict set copy_mean $copy [expr {[tcl::mathop::+ {*}$latencies] / double([llength $latencies])}]
  puts [format "mean clock arrival of %s: %.3f ps over %d registers" $copy [dict get $copy_mean $copy] \
    [llength $latencies]]
}

# Find the earliest clk arrival at a pin and the pin that launched it. An
# earlier arrival of any other clock or edge fails, because the budget is
# taken against the rising edge of clk alone.
proc earliest_arrival {pin corner} {
  set best {}
  set other {}
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge min]
    while {[$paths has_next]} {
      set path [$paths next]
      set time [sta::time_sta_ui [$path arrival]]
      if {![regexp {^\S+ (\S+) [v^]min (\S+) ([v^])} [$path tag] -> scene launch_clock launch_edge]} {
        $paths finish
        return [list error "unread path tag [$path tag]"]
      }
      if {$scene ne $corner} {
        continue
      }
      if {$launch_clock ne "clk" || $launch_edge ne "^"} {
        if {$other eq "" || $time < [lindex $other 0]} {
          set other [list $time "$launch_clock $launch_edge"]
        }
        continue
      }
      if {$best eq "" || $time < [lindex $best 0]} {
        set start [$path start_path]
        if {$start eq "NULL"} {
          $paths finish
          return [list error "no startpoint of the path"]
        }
        if {[[$start pin] is_top_level_port]} {
          set start_name [get_full_name [$start pin]]
        } else {
          set start_name [get_full_name [[$start pin] instance]]
        }
        set best [list $time $start_name]
      }
    }
    $paths finish
  }
  if {$other ne "" && ($best eq "" || [lindex $other 0] < [lindex $best 0])} {
    return [list error "an arrival of [lindex $other 1] at [format %.1f [lindex $other 0]] ps comes first"]
  }
  if {$best eq ""} {
    return [list error "no timed arrival"]
  }

  # Compare with the pin's own earliest arrival to catch a path the walk missed
  set least [get_property $pin arrival_min]
  if {![string is double -strict $least] || $least < [lindex $best 0] - 0.001} {
    return [list error "the pin's earliest arrival $least ps is not that of its paths, [lindex $best 0] ps"]
  }
  return $best
}

# Tell whether case analysis holds a net's loads (case), a tie cell drives
# them (tie) or neither (no). Any other constant fails.
proc held_by {loads} {
  set case [lsort -unique [lmap load $loads {sta::pin_case_logic_value $load}]]
  set logic [lsort -unique [lmap load $loads {sta::pin_sim_logic_value $load}]]
  if {[llength $case] > 1 || [llength $logic] > 1} {
    return [list error "loads held at different values"]
  }
  if {$case in {0 1}} {
    return case
  }
  if {$logic ni {0 1}} {
    return no
  }
  set drivers {}
  set connected [[lindex $loads 0] connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_leaf] && [$other is_driver]} {
      lappend drivers $other
    }
  }
  $connected finish
  if {[llength $drivers] != 1 ||
      [llength [get_pins -quiet -of_objects [[lindex $drivers 0] instance] -filter "direction == input"]]} {
    return [list error "constant $logic from logic other than a tie cell"]
  }
  return tie
}

# Group the slice inputs by interface. Every other input but the clock, scan
# enable and scan inputs fails, so that a new port is never left unmeasured.
set interfaces {
  link {in_valid in_data}
  feedthrough {ft_in_valid ft_in_data ft_credit_in}
  mc_grant {mc_grant}
  rst_n {rst_n}
}
set out_of_scope {clk scan_en scan_in}
set interface_of {}
dict for {interface names} $interfaces {
  foreach name $names {
    dict set interface_of $name $interface
  }
}

# Measure every input bit of every copy at the earliest leaf load of its net
# inside the copy, with no wire taken off
set rows {}
set failures {}
set held 0
foreach slice $slices {
  set copy [get_full_name $slice]
  set mean [dict get $copy_mean $copy]
  set count 0
  foreach pin [get_pins -of_objects $slice -filter "direction == input"] {
    set port [lindex [split [get_full_name $pin] /] end]
    regexp {^([^\[]+)} $port -> base
    if {$base in $out_of_scope} {
      continue
    }
    if {![dict exists $interface_of $base]} {
      lappend failures "$copy/$port: input in no interface"
      continue
    }
    set interface [dict get $interface_of $base]

    # List the leaf loads of the port's net inside the copy
    set loads {}
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {[$other is_leaf] && [$other is_load] && [string first "$copy/" [get_full_name [$other instance]]] == 0} {
        lappend loads $other
      }
    }
    $connected finish
    if {![llength $loads]} {
      lappend failures "$copy/$port: no leaf load inside the copy"
      continue
    }

    # Leave out the bits that case analysis holds or a tie cell drives, which
    # launch nothing, and list them
    set held_by [held_by $loads]
    if {[lindex $held_by 0] eq "error"} {
      lappend failures "$copy/$port: [lindex $held_by 1]"
      continue
    }
    if {$held_by ne "no"} {
      lappend rows [list $corner $copy $port $interface - [format %.3f $mean] - - $held_by]
      incr held
      incr count
      continue
    }

    # Take the earliest arrival over the loads
    set best {}
    foreach load $loads {
      set found [earliest_arrival $load $corner]
      if {[lindex $found 0] eq "error"} {
        lappend failures "$copy/$port at [get_full_name $load]: [lindex $found 1]"
        set best {}
        break
      }
      if {$best eq "" || [lindex $found 0] < [lindex $best 0]} {
        set best $found
      }
    }
    if {$best eq ""} {
      continue
    }
    lassign $best arrival start
    lappend rows [list $corner $copy $port $interface [format %.3f $arrival] [format %.3f $mean] \
      [format %.3f [expr {$arrival - $mean}]] $start no]
    incr count
  }
  puts "measured $count inputs of $copy"
}

# Fail on every bit without a timed arrival before writing anything
if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] {
    puts "FAIL $failure"
  }
  error "[llength $failures] slice inputs have no arrival to measure"
}

# Write one line a bit
set handle [open $out.part w]
puts $handle "# generated by scripts/port_budgets.tcl, corner $corner, from $::env(FLAT_TOP_NETLIST)\
  and $::env(FLAT_SLICE_NETLIST) with $::env(FLAT_SDC). Each arrival is taken at the earliest leaf load of\
  the input's net inside the copy."
puts $handle [join {corner slice port interface arrival_ps mean_ps offset_ps startpoint held} \t]
foreach row $rows {
  puts $handle [join $row \t]
}
close $handle
file rename -force $out.part $out
puts "port budgets wrote [llength $rows] inputs, $held of them held constant, to $out in\
  [expr {([clock milliseconds] - $started) / 1000.0}] s"
