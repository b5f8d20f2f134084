# Spare cells

source flow/open.tcl

# Expand a list of cell names and counts into the platform's masters
proc spare_list {counts} {
  set names {}
  foreach {cell count} $counts {
    for {set index 0} {$index < $count} {incr index} {
      lappend names ${cell}_ASAP7_75t_R
    }
  }
  return $names
}

# Cell mixes by the gate-level design of the two late changes: the grid's
# clusters hold change 2 and small mends, and one cluster beside the match
# unit's S2 registers holds change 1, whose mask select takes AOI33 and NAND4
set grid_cells [spare_list {
  NAND2x1 2 NOR2x1 1 AOI21xp5 1 OAI21xp5 1 AOI22xp5 3 NAND3xp33 1 NOR3xp33 1
  AO21x1 1 INVx1 2 BUFx2 1 SDFHx1 1
}]
set loop_cells [spare_list {
  AOI33xp33 9 NAND4xp25 3 NAND2x1 2 NOR2x1 2 OAI31xp33 1 AOI22xp5 2 AO22x1 2
  NOR3xp33 2 AND3x1 1 OAI211xp5 1 INVx1 2 BUFx2 2 SDFHx1 2
}]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Collect the areas that take no cells: macros with their halos, and hard
# blockages. Spares may stand in the channels' soft blockages, where repair
# puts buffers that need a spare within reach.
set halo [to_dbu $::env(MACRO_HALO)]
set keep_out {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Find the free point nearest to a point, searching outward in steps of a micron
set core [$block getCoreArea]
proc is_free {x y} {
  global keep_out core
  if {$x <= [$core xMin] || $x >= [$core xMax] || $y <= [$core yMin] || $y >= [$core yMax]} {
    return 0
  }
  foreach box $keep_out {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 0
    }
  }
  return 1
}
proc free_point {x y} {
  set step [to_dbu 1.0]
  for {set distance 0} {$distance < 60} {incr distance} {
    set d [expr {$distance * $step}]
    foreach {dx dy} [list 0 0 $d 0 -$d 0 0 $d 0 -$d] {
      if {[is_free [expr {$x + $dx}] [expr {$y + $dy}]]} {
        return [list [expr {$x + $dx}] [expr {$y + $dy}]]
      }
    }
  }
  return {}
}

# Place one cluster about a point, with a tie cell holding every input low. A
# point that had to move off a macro is dropped when a cluster already stands
# within half the grid step of where it lands, so that clusters do not crowd
# the channels round the slices.
set clusters 0
set placed_points {}
proc add_cluster {x y step cells} {
  global block db tie_master row_height clusters placed_points
  set point [free_point $x $y]
  if {$point eq ""} {
    puts [format "no room for a spare cluster near %.1f %.1f" [to_microns $x] [to_microns $y]]
    return
  }
  if {$point ne [list $x $y]} {
    set near [expr {$step / 2}]
    foreach other $placed_points {
      if {abs([lindex $other 0] - [lindex $point 0]) + abs([lindex $other 1] - [lindex $point 1]) < $near} {
        return
      }
    }
  }
  lappend placed_points $point
  lassign $point x y
  set prefix "spare_$clusters"
  set tie [odb::dbInst_create $block $tie_master "${prefix}_tie"]
  set low [odb::dbNet_create $block "${prefix}_low"]
  [$tie findITerm L] connect $low
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set index 0
  set row 1
  set left [expr {$x - [to_dbu 1.2]}]
  set offset 0
  foreach name $cells {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "no spare cell $name in the libraries"
    }
    set inst [odb::dbInst_create $block $master "${prefix}_$index"]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }

    # Lay the cells in rows of about 2.4 um above the tie
    if {$offset > [to_dbu 2.4]} {
      incr row
      set offset 0
    }
    $inst setLocation [expr {$left + $offset}] [expr {$y + $row * $row_height}]
    incr offset [$master getWidth]
    $inst setPlacementStatus PLACED
    if {![string match SDFH* $name]} {
      $inst setDoNotTouch 1
    }
    incr index
  }
  $tie setDoNotTouch 1
  incr clusters
}

# Lay clusters on a grid over the core, at most the pitch apart, half a step from each edge
set pitch [to_dbu $::env(SPARE_PITCH)]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set rows [expr {int(ceil(double([$core dy]) / $pitch))}]
set step_x [expr {[$core dx] / $columns}]
set step_y [expr {[$core dy] / $rows}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    add_cluster [expr {[$core xMin] + $step_x / 2 + $column * $step_x}] \
      [expr {[$core yMin] + $step_y / 2 + $row * $step_y}] [expr {min($step_x, $step_y)}] $grid_cells
  }
}
puts [format "figure spare_grid %d x %d at %.2f x %.2f um" $columns $rows [to_microns $step_x] [to_microns $step_y]]
set grid_clusters $clusters

# Add the loop cluster at the median place of the registers that start the
# S2 logic of the first change
set pattern $::env(SPARE_LOOP_REGISTERS)
if {$pattern ne ""} {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    error "no registers match $pattern for the loop cluster"
  }
  set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
  set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
  puts [format "figure spare_loop_cluster_um %.1f %.1f from %d registers" [to_microns $x] [to_microns $y] [llength $xs]]
  add_cluster $x $y $pitch $loop_cells
}
puts "figure spare_clusters $grid_clusters [expr {$clusters - $grid_clusters}]"

global_connect
save_stage
