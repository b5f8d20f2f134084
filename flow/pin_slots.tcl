# Pin slots on the die edges

# Collect the spans that supply wires cover across one direction of a layer
proc supply_spans {block layer_name axis} {
  set spans {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        set clearance [expr {2 * [[$box getTechLayer] getSpacing]}]
        if {$axis eq "y"} {
          lappend spans [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
        } else {
          lappend spans [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
        }
      }
    }
  }
  return $spans
}

# List the free tracks of some layers between two coordinates, by position.
# Horizontal layers give heights for the west and east edges, vertical ones x
# for the south and north edges; tracks under supply wires are left out.
proc free_tracks {block layers low high} {
  set tech [[$block getDataBase] getTech]
  set slots {}
  foreach layer_name $layers {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set axis [expr {[$layer getDirection] eq "HORIZONTAL" ? "y" : "x"}]
    set tracks [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
    set spans [supply_spans $block $layer_name $axis]
    foreach track $tracks {
      if {$track < $low || $track > $high} {
        continue
      }
      set free 1
      foreach span $spans {
        if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend slots [list $track $layer_name]
      }
    }
  }
  return [lsort -integer -index 0 $slots]
}

# Pick as many slots as there are pins, evenly over the free tracks
proc spread_slots {slots count} {
  if {$count > [llength $slots]} {
    error "$count pins need more than the [llength $slots] free tracks"
  }
  set step [expr {double([llength $slots]) / $count}]
  set picked {}
  for {set index 0} {$index < $count} {incr index} {
    lappend picked [lindex $slots [expr {int($index * $step)}]]
  }
  return $picked
}

# Place named pins at the slots along one edge; an empty name leaves its slot
# free. With a depth given, each pin reaches that far into the die at its
# layer's width, so that the level above can drop vias onto it from more than
# one track.
proc place_on_edge {names slots edge {depth {}}} {
  set block [ord::get_db_block]
  set tech [[$block getDataBase] getTech]
  set die [$block getDieArea]
  foreach name $names slot $slots {
    if {$name eq ""} {
      continue
    }
    lassign $slot position layer
    set at [to_microns $position]
    switch $edge {
      west { set location [list 0 $at] }
      east { set location [list [to_microns [$die xMax]] $at] }
      south { set location [list $at 0] }
      north { set location [list $at [to_microns [$die yMax]]] }
    }
    set size {}
    if {$depth ne ""} {
      set width [to_microns [[$tech findLayer $layer] getWidth]]
      set size [expr {$edge in {west east} ? [list -pin_size [list $depth $width]] : [list -pin_size [list $width $depth]]}]
    }
    place_pin -pin_name $name -layer $layer -location $location {*}$size -force_to_die_boundary
  }
}

# Name the bits of a bus in order
proc port_names {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
}

# Fail on ports that have no pin
proc check_pins_placed {block} {
  set unplaced 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      puts "unplaced pin [$bterm getName]"
      incr unplaced
    }
  }
  if {$unplaced} {
    error "$unplaced pins are not placed"
  }
}
