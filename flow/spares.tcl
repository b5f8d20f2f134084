# Spare cells

source flow/open.tcl

set cluster_cells {
  NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
  AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R
  BUFx2_ASAP7_75t_R SDFHx1_ASAP7_75t_R
}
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
proc add_cluster {x y step} {
  global block db cluster_cells tie_master row_height clusters placed_points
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
  foreach name $cluster_cells {
    set master [$db findMaster $name]
    set inst [odb::dbInst_create $block $master "${prefix}_$index"]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    set offset [expr {($index % 4 - 2) * [to_dbu 0.6]}]
    $inst setLocation [expr {$x + $offset}] [expr {$y + ($index / 4 + 1) * $row_height}]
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
      [expr {[$core yMin] + $step_y / 2 + $row * $step_y}] [expr {min($step_x, $step_y)}]
  }
}
puts [format "figure spare_grid %d x %d at %.2f x %.2f um" $columns $rows [to_microns $step_x] [to_microns $step_y]]
set grid_clusters $clusters

# Add clusters at half the pitch over the middle of the unit that the first
# change will reach, taking the tenth to ninetieth percentile of its cells.
set unit $::env(SPARE_DENSE_UNIT)
if {$unit ne ""} {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match "${unit}.*" [$inst getName]] && ![[$inst getMaster] isBlock]} {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    error "no cells of $unit for its spare clusters"
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set low [expr {[llength $xs] / 10}]
  set high [expr {[llength $xs] * 9 / 10}]
  set step [expr {$pitch / 2}]
  set x0 [lindex $xs $low]
  set x1 [lindex $xs $high]
  set y0 [lindex $ys $low]
  set y1 [lindex $ys $high]
  puts [format "figure spare_dense_area_um %.1f %.1f %.1f %.1f" \
    [to_microns $x0] [to_microns $y0] [to_microns $x1] [to_microns $y1]]
  for {set y [expr {$y0 + $step / 2}]} {$y < $y1} {incr y $step} {
    for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} {
      add_cluster $x $y $step
    }
  }
}
puts "figure spare_clusters $grid_clusters [expr {$clusters - $grid_clusters}]"

global_connect
save_stage
