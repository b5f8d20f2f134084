# Slice floorplan

source flow/open.tcl

# Sum the synthesized cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "figure synthesized_cell_area_um2 %.1f" $cell_area]
puts [format "figure synthesized_macro_area_um2 %.1f" $macro_area]

# Size a square core at the target utilization, on the outline grid
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set grid $::env(OUTLINE_GRID)
set side [expr {sqrt(($cell_area + $macro_area) / $utilization)}]
set side [expr {round($side / $grid) * $grid}]
set margin $::env(CORE_MARGIN)
set die [expr {$side + 2 * $margin}]
puts [format "figure core_side_um %.3f" $side]
puts [format "figure die_side_um %.3f" $die]

initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die $die] \
  -core_area [list $margin $margin [expr {$margin + $side}] [expr {$margin + $side}]]
source $::env(TRACKS_TCL)

save_stage
