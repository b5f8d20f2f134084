# Flat timing of the engine

set_thread_count $::env(PNR_THREADS)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set name flat_${mode}_${corner}
set out $::env(FLAT_OUT)
puts "flat timing of $::env(TOP), mode $mode, corner $corner"

# Read one corner alone, because with both loaded the clock latencies of the
# two corners mix and hide hold misses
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
set slices [get_cells -filter "ref_name == $::env(FLAT_SLICE)"]
if {![llength $slices]} {
  error "no instance of $::env(FLAT_SLICE) in $::env(FLAT_TOP_NETLIST)"
}
puts "linked [llength [get_cells -hierarchical *]] instances, [llength $slices] of them $::env(FLAT_SLICE)"

# Annotate the top's wires, then each slice copy's from the slice's own extraction
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
}

# Read the mode's constraints behind the built trees
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Count the switching nets with loads but no parasitics. Outputs that drive
# nothing and tie cells have none in the extraction, and are left out.
with_output_to_variable text [list report_parasitic_annotation -report_unannotated]
if {![regexp {Found \d+ unannotated drivers} $text]} {
  error "no count of unannotated drivers in the annotation report"
}
set unannotated 0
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
    error "driver $driver of the annotation report is not in the design"
  }
  if {$net eq "" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == 0"]]} {
    continue
  }
  if {$pin ne "" && [sta::pin_sim_logic_value $pin] in {0 1}} {
    continue
  }
  if {[incr unannotated] <= 20} {
    puts "no parasitics on [get_full_name $net], driven by $driver"
  }
}
puts [format "figure %s_unannotated_nets %d" $name $unannotated]

# Print the slack summary
puts [format "figure %s_setup_wns_ps %.1f" $name [worst_slack -max]]
puts [format "figure %s_setup_tns_ps %.1f" $name [total_negative_slack -max]]
puts [format "figure %s_hold_wns_ps %.1f" $name [worst_slack -min]]
puts [format "figure %s_hold_tns_ps %.1f" $name [total_negative_slack -min]]

# List the worst endpoints of each side
foreach {side delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 5 -sort_by_slack]
  foreach path [lrange $paths 0 4] {
    puts [format "path %s %s %.1f %s %s" $name $side [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  report_checks -path_delay $delay -group_path_count 5 -sort_by_slack -fields {fanout cap slew} -digits 1 \
    > $out/${mode}_${corner}_${side}.rpt
}

# Report the clock trees across the hierarchy, once for both modes
if {$mode eq "func"} {
  source scripts/clock_report.tcl
}
puts "flat timing wrote $out/${mode}_${corner}_setup.rpt and $out/${mode}_${corner}_hold.rpt"
