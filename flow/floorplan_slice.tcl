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

# The side that the target utilization would give now, on the outline grid,
# is reported beside the fixed side, which must lie on the same grid
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set grid $::env(OUTLINE_GRID)
set derived [expr {sqrt(($cell_area + $macro_area) / $utilization)}]
set derived [expr {round($derived / $grid) * $grid}]
puts [format "figure derived_core_side_um %.3f" $derived]
set side $::env(CORE_SIDE)
if {abs($side / $grid - round($side / $grid)) > 1e-6} {
  error "CORE_SIDE $side is not on the outline grid $grid"
}
puts [format "figure synthesis_utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / ($side * $side)}]]
set margin $::env(CORE_MARGIN)
set die [expr {$side + 2 * $margin}]
puts [format "figure core_side_um %.3f" $side]
puts [format "figure die_side_um %.3f" $die]

initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die $die] \
  -core_area [list $margin $margin [expr {$margin + $side}] [expr {$margin + $side}]]
source $::env(TRACKS_TCL)

save_stage
