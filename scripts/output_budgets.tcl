# Slice output requirements in the flat engine

set_thread_count $::env(PNR_THREADS)
set corner $::env(FLAT_CORNER)
set out $::env(BUDGET_OUT)
set slice_master $::env(FLAT_SLICE)
puts "output budgets of $::env(TOP), corner $corner, constraints $::env(FLAT_SDC)"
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
set period [sta::time_sta_ui [$clock period]]
set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
report_worst_slack -max -digits 2
puts "read and timed in [expr {([clock milliseconds] - $started) / 1000.0}] s"

# Read a register's clock arrival, midway between early and late, in ps
proc midway_arrival {pin corner rise} {
  with_output_to_variable report [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
    return {}
  }
  return [expr {($early + $late) / 2.0 - $rise}]
}

# Take each copy's mean clock arrival over its rising-edge registers, less
# macros and clock gates, as the slice's constraints take it
set copies [lmap slice $slices {get_full_name $slice}]
set copy_latencies {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[get_property $cell is_macro]} {
    continue
  }
  if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $output}]} {
    continue
  }
  set copy [lindex [split [get_full_name $cell] /] 0]
  if {$copy ni $copies} {
    continue
  }
  set latency [midway_arrival $pin $corner $rise]
  if {$latency ne ""} {
    dict lappend copy_latencies $copy $latency
  }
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

# Find the latest clk arrival at a pin and the least required time behind
# it, over both edges. A path of another clock or edge, or a pin that no
# path reaches, fails.
proc latest_path {pin corner} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) [v^]max (\S+) ([v^])} [$path tag] -> scene launch_clock launch_edge]} {
        $paths finish
        return [list error "unread path tag [$path tag]"]
      }
      if {$scene ne $corner} {
        continue
      }
      if {$launch_clock ne "clk" || $launch_edge ne "^"} {
        $paths finish
        return [list error "a path of $launch_clock $launch_edge reaches the pin"]
      }
      set arrival [sta::time_sta_ui [$path arrival]]
      set required [sta::time_sta_ui [$path required]]
      if {![string is double -strict $required] || $required > 1e6} {
        continue
      }
      set start [$path start_path]
      set start_name [expr {$start eq "NULL" ? "-" : [get_full_name [[$start pin] instance]]}]
      if {$found eq "" || $required - $arrival < [lindex $found 1] - [lindex $found 0]} {
        set found [list $arrival $required $start_name]
      }
    }
    $paths finish
  }
  if {$found eq ""} {
    return [list error "no timed path reaches the pin"]
  }
  return $found
}

# Group the slice outputs by interface. Every other output but scan_out
# fails, so that a new port is never left unmeasured.
set interfaces {
  result {out_valid out_data}
  multicast {mc_request mc_group}
  errors {err_op_mismatch err_slot_conflict err_repeated_child}
  link_credit {in_credit}
  feedthrough {ft_out_valid ft_out_data ft_credit_out}
}
set out_of_scope {scan_out}
set interface_of {}
dict for {interface names} $interfaces {
  foreach name $names {
    dict set interface_of $name $interface
  }
}

# Measure every output bit of every copy at the leaf cell inside the copy
# that drives it. The requirement is the latest arrival there that meets
# every register that the bit reaches, against the copy's mean clock
# arrival; the slice's constraints must allow no later arrival. Measured at
# the driver, the wire from the driver to the slice's pin counts as the
# top's, which errs on the safe side.
set rows {}
set failures {}
set unloaded 0
set tied 0
foreach slice $slices {
  set copy [get_full_name $slice]
  set mean [dict get $copy_mean $copy]
  set count 0
  foreach pin [get_pins -of_objects $slice -filter "direction == output"] {
    set port [lindex [split [get_full_name $pin] /] end]
    regexp {^([^\[]+)} $port -> base
    if {$base in $out_of_scope} {
      continue
    }
    if {![dict exists $interface_of $base]} {
      lappend failures "$copy/$port: output in no interface"
      continue
    }
    set interface [dict get $interface_of $base]

    # Find the leaf driver inside the copy, and whether any leaf outside reads
    # the bit. Bits that tie cells hold launch nothing and are listed as tied.
    set drivers {}
    set outside 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {![$other is_leaf]} {
        continue
      }
      set inside [expr {[string first "$copy/" [get_full_name [$other instance]]] == 0}]
      if {$inside && [$other is_driver]} {
        lappend drivers $other
      } elseif {!$inside && [$other is_load]} {
        set outside 1
      }
    }
    $connected finish
    if {[llength $drivers] != 1} {
      lappend failures "$copy/$port: [llength $drivers] leaf drivers inside the copy"
      continue
    }
    set driver [lindex $drivers 0]
    if {[sta::pin_sim_logic_value $driver] in {0 1}} {
      lappend rows [list $corner $copy $port $interface - - [format %.3f $mean] - - - - tie]
      incr tied
      incr count
      continue
    }
    if {!$outside} {
      lappend rows [list $corner $copy $port $interface - - [format %.3f $mean] - - - - unloaded]
      incr unloaded
      incr count
      continue
    }
    set found [latest_path $driver $corner]
    if {[lindex $found 0] eq "error"} {
      lappend failures "$copy/$port at [get_full_name $driver]: [lindex $found 1]"
      continue
    }
    lassign $found arrival required start
    set slice_part [expr {$arrival - $mean}]
    set top_part [expr {$period + $mean - $required}]
    set load [expr {[sta::Net_capacitance [get_nets -of_objects $driver] [lindex [sta::scenes] 0] max] * 1e15}]
    lappend rows [list $corner $copy $port $interface [format %.3f $arrival] [format %.3f $required] \
      [format %.3f $mean] [format %.3f $slice_part] [format %.3f $top_part] [format %.3f $load] $start timed]
    incr count
  }
  puts "measured $count outputs of $copy"
}

# Fail on every bit without a timed path before writing anything
if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] {
    puts "FAIL $failure"
  }
  error "[llength $failures] slice outputs have no requirement to measure"
}

# Write one line a bit
set handle [open $out.part w]
puts $handle "# generated by scripts/output_budgets.tcl, corner $corner, from $::env(FLAT_TOP_NETLIST)\
  and $::env(FLAT_SLICE_NETLIST) with $::env(FLAT_SDC), period $period ps. Times are taken at the leaf\
  driver of each output inside the copy; slice_ps is the arrival and top_ps the requirement that the top\
  leaves, both against the copy's mean clock arrival, top_ps counting the capture's uncertainty; load_ff\
  is the whole capacitance that the driver sees."
puts $handle [join {corner slice port interface arrival_ps required_ps mean_ps slice_ps top_ps load_ff startpoint kind} \t]
foreach row $rows {
  puts $handle [join $row \t]
}
close $handle
file rename -force $out.part $out
puts "output budgets wrote [llength $rows] outputs, $tied of them tied and $unloaded read by nothing outside, to $out in\
  [expr {([clock milliseconds] - $started) / 1000.0}] s"
