# Stage set-up

set_thread_count $::env(PNR_THREADS)
puts "stage $::env(STAGE) of $::env(TOP)"

# Read the views, then the netlist for the first stage or the previous stage's database
if {[string match *.v $::env(IN_DB)]} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(EXTRA_LEFS)] {
    read_lef $lef
  }
}

# Read the slow corner alone up to placement, and every corner of the stage from the clock tree on
set corners {slow}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
set corner_libs [dict create \
  slow [concat $::env(SLOW_LIBS) $::env(EXTRA_LIBS)] \
  fast [concat $::env(FAST_LIBS) $::env(EXTRA_FAST_LIBS)]]
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [dict get $corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [dict get $corner_libs [lindex $corners 0]] {
    read_liberty $lib
  }
}

if {[string match *.v $::env(IN_DB)]} {
  read_verilog $::env(IN_DB)
  link_design $::env(TOP)
} else {
  read_db $::env(IN_DB)
}
source $::env(RC_TCL)

# Behind a built tree, price clock wires as M5 and estimate the wires before
# the constraints are read, so that the port budgets count from the mean
# arrival that the wires give.
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_ROUTING_LAYERS)
  estimate_parasitics -placement
}

# Constraint files by mode, as sign-off reads them
set mode_sdc [dict create func $::env(FUNC_SDC)]
if {[info exists ::env(SHIFT_SDC)]} {
  dict set mode_sdc shift $::env(SHIFT_SDC)
}

# Scenes of the timed modes: the first mode's scenes are the corners, each
# further mode's scenes are named mode_corner
proc timed_scenes {} {
  if {![info exists ::env(FLOW_MODES)]} {
    return $::corners
  }
  set scenes $::corners
  foreach mode [lrange $::env(FLOW_MODES) 1 end] {
    foreach corner $::corners {
      lappend scenes ${mode}_$corner
    }
  }
  return $scenes
}

# Give the paths that a later revision drives from pins tied in this one a
# delay to repair to, since the constraints leave them untimed: each entry
# names the pins, the registers they reach and the delay from the pins in ps
proc hold_revision_paths {} {
  if {![info exists ::env(REVISION_PATHS)]} {
    return
  }
  foreach {from to delay} $::env(REVISION_PATHS) {
    set pins [get_pins $from]
    set cells [get_cells $to]
    if {![llength $pins] || ![llength $cells]} {
      error "revision path from $from to $to names no pin or no register"
    }
    set_max_delay $delay -ignore_clock_latency -from $pins -to $cells
    puts "repair holds [llength $pins] pins $from to $delay ps into [llength $cells] registers $to"
  }
}

# Read each timed mode's constraints, and make the later modes' scenes at
# every corner first, so that the port budgets of each mode count from the
# mean arrival on its own wires
proc read_modes {} {
  set first [lindex $::env(FLOW_MODES) 0]
  set_mode $first
  read_sdc [dict get $::mode_sdc $first]
  hold_revision_paths
  foreach mode [lrange $::env(FLOW_MODES) 1 end] {
    set_mode $mode
    if {$mode ni $::modes_made} {
      foreach corner $::corners {
        define_scene ${mode}_$corner -mode $mode -liberty [dict get $::corner_libs $corner]
      }
      lappend ::modes_made $mode
      if {[info exists ::env(CLOCK_TREE_BUILT)]} {
        estimate_parasitics -placement
      }
    }
    read_sdc [dict get $::mode_sdc $mode]
  }
  set_mode $first
}

# Worst slack over every timed scene
proc worst_timed_slack {side} {
  return [tcl::mathfunc::min {*}[lmap scene [timed_scenes] {worst_slack $side -scene $scene}]]
}

# Read the functional constraints up to placement, one mode's file where a
# report names it, and from the clock tree on every timed mode's, so that
# hold repair mends the shift paths with the constraints that sign-off times
set modes_made {}
if {[info exists ::env(FLOW_MODES)]} {
  if {[llength $corners] < 2} {
    error "timed modes need two corners, not $corners"
  }
  read_modes
} elseif {[info exists ::env(FLOW_SDC)]} {
  read_sdc $::env(FLOW_SDC)
} else {
  read_sdc $::env(FUNC_SDC)
}
set_dont_use $::env(DONT_USE)

# Keep the level's padding beside every cell in each legalization
if {[info exists ::env(PLACE_PADDING)] && $::env(PLACE_PADDING) ne ""} {
  set_placement_padding -global -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)
}

# In placement, clock each clock gate early by the lead that its own subtree
# will give it, so that placement and repair see the gates' enable paths
# about as short as the built tree leaves them; only the placement stages
# are given the lead
if {![info exists ::env(CLOCK_TREE_BUILT)] && [info exists ::env(GATE_CLOCK_LEAD)] && $::env(GATE_CLOCK_LEAD) ne ""} {
  set gate_clocks [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "direction == input && name == CLK"]
  if {[llength $gate_clocks]} {
    # Keep the registers behind the gates on the ideal clock, which a
    # latency on a gate's pin would otherwise move with it
    set_clock_latency 0 [all_registers -edge_triggered -clock_pins]
    set_clock_latency -[expr {abs($::env(GATE_CLOCK_LEAD))}] $gate_clocks
  }
  puts "clock gates led by $::env(GATE_CLOCK_LEAD) ps before the tree: [llength $gate_clocks]"
}

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Convert between microns and database units
proc to_dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}
proc to_microns {units} {
  return [expr {double($units) / $::dbu}]
}

# Save the stage
proc save_stage {} {
  write_db $::env(OUT_DB)
  puts "stage $::env(STAGE) saved to $::env(OUT_DB)"
}

# Time every corner from one routed extraction, and read the constraints
# again, so that the port budgets count from the registers' mean arrival on
# the extracted wires, as sign-off counts them
proc read_routed_spef {spef} {
  foreach scene [timed_scenes] {
    read_spef -corner $scene $spef
  }
  if {[info exists ::env(FLOW_MODES)]} {
    read_modes
  } else {
    read_sdc $::env(FLOW_SDC)
  }
}
