# ECO on the routed layout

source flow/open.tcl

set out $::env(BUILD_DIR)

# Time the routed wires from the open timer's extraction, as sign-off does
read_routed_spef $::env(ECO_SPEF)
foreach scene [timed_scenes] {
  puts [format "figure eco_start_setup_wns_%s_ps %.1f" $scene [worst_slack -max -scene $scene]]
  puts [format "figure eco_start_hold_wns_%s_ps %.1f" $scene [worst_slack -min -scene $scene]]
}

# Note each cell's master, place and status, and each net's pins
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# Repair hold where it misses the margin, then setup, on the extracted wires,
# with the tools' ECO repair
source $::env(REPAIR_SETTINGS)
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
remove_fillers
global_route -start_incremental

# Buffer each input port that reaches an asynchronous set or reset pin
# directly. Sign-off counts those pins as logic, and the tree's repair leaves
# a port that feeds registers alone unbuffered.
set reset_port_buffers 0
foreach port [all_inputs -no_clocks] {
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set async 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {RESETN SETN}} {
      set async 1
    }
  }
  if {$async} {
    set name [string map {[ _ ] _} [get_full_name $port]]
    lassign [$bterm getFirstPinLocation] found x y
    insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_nets [$net getName]] \
      -location [list [to_microns $x] [to_microns $y]] -buffer_name ${name}_port_buffer -net_name ${name}_port
    set_dont_touch [get_nets [[$bterm getNet] getName]]
    incr reset_port_buffers
  }
}
puts "figure eco_reset_port_buffers $reset_port_buffers"

# Take hold buffers off the paths that miss the setup margin, one at a time,
# where the buffer's delay leaves hold its margin and 5 ps for the rerouted
# wire at both corners. Hold is repaired on the clock tree that placement
# sees, and the tree's later repair can leave a port path padded by 50 ps
# more than it needs at FF, which then costs setup at SS.
proc pad_delay {end inst} {
  set in_arrival ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_full_name [get_cells -of_objects $pin]] ne $inst} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      set in_arrival [get_property $point arrival]
    } elseif {$in_arrival ne ""} {
      return [expr {[get_property $point arrival] - $in_arrival}]
    }
  }
  error "no arrival through $inst"
}

set pads_removed 0
if {[info exists ::env(ECO_UNPAD)] && [string is true -strict $::env(ECO_UNPAD)]} {
  set room_needed [expr {$::env(ECO_HOLD_MARGIN) + 5.0}]
  while {1} {
    set chosen ""
    foreach end [find_timing_paths -path_delay max -scene slow -slack_max $::env(ECO_SETUP_MARGIN) \
                   -group_path_count 1000 -endpoint_path_count 1] {
      set gain 0.0
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set inst [get_full_name [get_cells -of_objects $pin]]
        if {[get_property [get_cells $inst] ref_name] ni $::env(HOLD_CELLS)} {
          continue
        }
        set room 1e9
        foreach scene {fast slow} {
          set hold [lindex [find_timing_paths -path_delay min -scene $scene -through $pin] 0]
          set room [expr {min($room, [get_property $hold slack] - [pad_delay $hold $inst])}]
        }
        set delay [pad_delay $end $inst]
        if {$room >= $room_needed && $delay > $gain} {
          set chosen $inst
          set gain $delay
        }
      }
      if {$chosen ne ""} {
        puts [format "eco: hold buffer %s off the path to %s at %.1f ps, %.1f ps of its delay" $chosen \
          [get_full_name [get_property $end endpoint]] [get_property $end slack] $gain]
        break
      }
    }
    if {$chosen eq ""} {
      break
    }
    remove_buffers [get_cells $chosen]
    incr pads_removed
  }
}
puts "figure eco_hold_buffers_removed $pads_removed"

# Put a hold buffer in front of each slice input that ECO_PAD_PINS names.
# The slice is signed off for a least arrival at its inputs, its minimum
# input delay, which the top's own hold check cannot see, and flat timing
# names the inputs that arrive earlier.
set pins_padded 0
if {[info exists ::env(ECO_PAD_PINS)]} {
  foreach name $::env(ECO_PAD_PINS) {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      error "no pin $name to pad"
    }
    set net [$iterm getNet]
    set loads 0
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        incr loads
      }
    }
    if {$loads != 1} {
      error "the net of $name has $loads loads, where padding expects the pin alone"
    }
    lassign [$iterm getAvgXY] found x y
    set label [string map {/ _ [ _ ] _} $name]
    insert_buffer -buffer_cell $::env(ECO_PAD_CELL) -net [get_nets [$net getName]] \
      -location [list [to_microns $x] [to_microns $y]] -buffer_name ${label}_hold_pad -net_name ${label}_padded
    incr pins_padded
  }
}
puts "figure eco_pins_padded $pins_padded"

source $::env(ECO_REPAIR_HOOK)

# Legalize the new and changed cells, holding every other cell where it stands
set added {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend added $inst
  } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "FIXED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex [dict get $cells_before $name] 2]
  }
}
check_placement
set removed 0
dict for {name before} $cells_before {
  if {[$block findInst $name] eq "NULL" && [lindex $before 0] ni $::env(FILL_CELLS)} {
    incr removed
  }
}
puts "figure eco_cells_added [llength $added]"
puts "figure eco_cells_resized [llength $changed]"
puts "figure eco_cells_removed $removed"
set kinds [dict create]
foreach inst $added {
  dict incr kinds [[$inst getMaster] getName]
}
dict for {master count} $kinds {
  puts "figure eco_added_master $master $count"
}

# Take up the wires of every net whose pins changed, moved or were resized
set touched [dict create]
foreach inst [concat $added $changed] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name 1
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "figure eco_nets_rerouted [dict size $touched]"

# Fill the rows again, and route the touched nets
filler_placement $::env(FILL_CELLS)
global_connect
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $out/eco_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "figure eco_route_violations $violations"
if {$violations} {
  write_def $out/eco_violations.def
  error "the ECO's routing leaves $violations violations; see $out/eco_drc.rpt"
}
check_placement

save_stage
