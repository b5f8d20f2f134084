# Engine floorplan geometry

# Work out the die, the core, the slice origins and the keep-out from the
# slice's size, the strips and the channel. Slice origins step in multiples
# of every track pitch and of the row height, so that the slices' pins and
# rows line up with the top's; the channels come out a little under the limit.
proc engine_geometry {slice_width slice_height} {
  set margin $::env(CORE_MARGIN)
  set step_x $::env(SLICE_STEP_X)
  set step_y $::env(SLICE_STEP_Y)
  set site_width 0.054
  set row_height 0.27

  set pitch_x [expr {floor(($slice_width + $::env(CHANNEL_WIDTH)) / $step_x + 1e-6) * $step_x}]
  set pitch_y [expr {floor(($slice_height + $::env(CHANNEL_WIDTH)) / $step_y + 1e-6) * $step_y}]
  set west_x [expr {ceil(($margin + $::env(WEST_STRIP)) / $step_x - 1e-6) * $step_x}]
  set south_y [expr {ceil(($margin + $::env(SOUTH_STRIP)) / $step_y - 1e-6) * $step_y}]

  set origins {}
  for {set row 0} {$row < 3} {incr row} {
    set y [expr {$south_y + $row * $pitch_y}]
    dict set origins u_slice[expr {2 * $row}] [list $west_x $y]
    dict set origins u_slice[expr {2 * $row + 1}] [list [expr {$west_x + $pitch_x}] $y]
  }

  set east_edge [expr {$west_x + $pitch_x + $slice_width + $::env(EAST_STRIP)}]
  set core_width [expr {ceil(($east_edge - $margin) / $site_width - 1e-6) * $site_width}]
  set north_edge [expr {$south_y + 2 * $pitch_y + $slice_height}]
  set core_height [expr {ceil(($north_edge - $margin) / $row_height - 1e-6) * $row_height}]
  set core [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
  set die [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]

  set size $::env(KEEP_OUT)
  set keep_out [list [expr {[lindex $die 2] - $size}] [expr {[lindex $die 3] - $size}] [lindex $die 2] [lindex $die 3]]

  return [dict create die $die core $core origins $origins keep_out $keep_out \
    channel_x [expr {$pitch_x - $slice_width}] channel_y [expr {$pitch_y - $slice_height}]]
}
