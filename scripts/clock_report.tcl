# Clock skew and insertion report

# Read a pin's clock arrival at one corner, midway between early and late, in ps
proc midway_arrival {pin corner} {
  set text [with_output_to_variable report [list report_arrival -scene $corner -digits 3 $pin]]
  set report [string map {\n " "} $report]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
    return {}
  }
  return [expr {($early + $late) / 2.0}]
}

# Summarize latencies: count, mean, least and most
proc latency_summary {latencies} {
  set values [dict values $latencies]
  if {![llength $values]} {
    return {0 0 0 0}
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Find the registers at ports, as their clock pins: those that an input other
# than a clock reaches, and those that reach an output
set port_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ne "scan_en"} {
    lappend port_inputs $port
  }
}
set port_instances {}
foreach pin [concat [get_fanout -from $port_inputs -flat -endpoints_only] \
    [get_fanin -to [all_outputs] -flat -startpoints_only]] {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell ne ""} {
    dict set port_instances [get_full_name $cell] 1
  }
}

# Report each clock at each corner
set corners {slow}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
set ram_masters {}
if {[info exists ::env(RAM_MASTERS)]} {
  set ram_masters $::env(RAM_MASTERS)
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set registers {}
  set rams {}
  set gates 0
  foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property [get_lib_cells -of_objects $cell] name]
    if {$master in $ram_masters} {
      continue
    } elseif {[string match ICG* $master]} {
      incr gates
    } elseif {![get_property $cell is_macro]} {
      lappend registers $pin
    }
  }
  if {![llength $registers]} {
    continue
  }

  # Take both clock pins of every RAM that this clock reaches, since the
  # register query gives only one pin a RAM
  foreach master $ram_masters {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {![sta::is_clock $pin]} {
          continue
        }
        with_output_to_variable report [list report_arrival -scene [lindex $corners 0] -digits 3 $pin]
        if {[string first "($name ^)" $report] >= 0} {
          lappend rams $pin
        }
      }
    }
  }
  foreach corner $corners {
    set all {}
    set at_ports {}
    foreach pin $registers {
      set latency [midway_arrival $pin $corner]
      if {$latency eq ""} {
        continue
      }
      dict set all [get_full_name $pin] $latency
      if {[dict exists $port_instances [get_full_name [get_cells -of_objects $pin]]]} {
        dict set at_ports [get_full_name $pin] $latency
      }
    }
    lassign [latency_summary $all] count mean least most
    puts [format "figure clock_%s_%s_registers %d" $name $corner $count]
    puts [format "figure clock_%s_%s_insertion_ps %.1f" $name $corner $mean]
    puts [format "figure clock_%s_%s_skew_ps %.1f" $name $corner [expr {$most - $least}]]
    lassign [latency_summary $at_ports] port_count port_mean port_least port_most
    if {$port_count} {
      set port_offset [expr {max($port_most - $mean, $mean - $port_least)}]
      puts [format "figure clock_%s_%s_port_registers %d" $name $corner $port_count]
      puts [format "figure clock_%s_%s_port_offset_ps %.1f" $name $corner $port_offset]
    }
    if {[llength $rams]} {
      set ram_latencies {}
      foreach pin $rams {
        dict set ram_latencies [get_full_name $pin] [midway_arrival $pin $corner]
      }
      lassign [latency_summary $ram_latencies] ram_count ram_mean ram_least ram_most
      puts [format "figure clock_%s_%s_ram_pins %d" $name $corner $ram_count]
      puts [format "figure clock_%s_%s_ram_lead_ps %.1f %.1f" $name $corner \
        [expr {$mean - $ram_most}] [expr {$mean - $ram_least}]]
    }
  }
}
