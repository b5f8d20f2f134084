# Routed layout and reports

source flow/open.tcl

set out $::env(BUILD_DIR)

# Write the layout before extraction, which leaves out the router's patches
global_connect
write_def $out/final.def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $out/final.v
save_stage

# Cell area, without fill and taps
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in $::env(PHYSICAL_CELLS)} {
    continue
  }
  set cell_area [expr {$cell_area + [to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
  incr cells
}
puts [format "figure cells %d" $cells]
puts [format "figure cell_area_um2 %.1f" $cell_area]
puts "stage final wrote $out/final.def"
