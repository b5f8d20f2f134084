# Slice macro placement

source flow/open.tcl

set core [$block getCoreArea]
set core_x0 [to_microns [$core xMin]]
set core_y0 [to_microns [$core yMin]]
set core_x1 [to_microns [$core xMax]]
set core_y1 [to_microns [$core yMax]]
set halo $::env(MACRO_HALO)

# Snap a macro origin so that its M4 pins sit on M4 tracks
set pin_pitch [to_microns [[$tech findLayer M4] getPitch]]
proc snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# Find the buffer macros by bank and position in the bank
set buffer_macros {}
set match_macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeregfile_128x64"} {
    if {![regexp {g_bank\\?\[(\d+)\\?\].*g_ram\\?\[(\d+)\\?\]} $name -> bank column]} {
      error "buffer macro $name does not name its bank and position"
    }
    dict set buffer_macros $column $bank $inst
  } elseif {$master eq "fakeregfile_64x64"} {
    lappend match_macros $inst
  }
}
if {[dict size $buffer_macros] != 4 || [llength $match_macros] != 1} {
  error "expected four buffer columns and one match macro"
}

set buffer_width [to_microns [[[dict get $buffer_macros 0 0] getMaster] getWidth]]
set buffer_height [to_microns [[[dict get $buffer_macros 0 0] getMaster] getHeight]]
set match_inst [lindex $match_macros 0]
set match_width [to_microns [[$match_inst getMaster] getWidth]]
set match_height [to_microns [[$match_inst getMaster] getHeight]]

# Stand the match macro at the west edge just above the link band, pins east
set column_bottom [snap_down [expr {$core_y1 - 2 * $buffer_height}] $pin_pitch]
set band_top [expr {$column_bottom - $halo}]
set match_x $core_x0
set match_y [snap_down [expr {$column_bottom}] $pin_pitch]
place_macro -macro_name [$match_inst getName] -location [list $match_x $match_y] -orientation MY -exact
puts [format "figure match_macro_um %.3f %.3f MY" $match_x $match_y]

# Stand the buffer columns against the north edge, each east of its two lanes,
# pins west. Each column stands so that an M5 track runs a quarter pitch west
# of its pin edge: the router then drops its vias just outside the pins, and
# their M4 stays clear of the macro's M4 supply pins, which begin 48 nm in.
set m5_grid [$block findTrackGrid [$tech findLayer M5]]
lassign [$m5_grid getGridPatternX 0] m5_origin m5_count m5_step
set m5_origin [to_microns $m5_origin]
set m5_pitch [to_microns $m5_step]
set lanes_x0 [expr {$match_x + $match_width + 2 * $halo}]
set column_pitch [expr {($core_x1 - $lanes_x0) / 4.0}]
foreach column {0 1 2 3} {
  set wanted [expr {$lanes_x0 + ($column + 1) * $column_pitch - $buffer_width - $m5_origin - $m5_pitch / 4}]
  set x [expr {[snap_down $wanted $m5_pitch] + $m5_origin + $m5_pitch / 4}]
  foreach bank {0 1} {
    set y [expr {$column_bottom + (1 - $bank) * $buffer_height}]
    set inst [dict get $buffer_macros $column $bank]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    puts [format "figure buffer_macro_%d_%d_um %.3f %.3f R0" $bank $column $x $y]
  }
}

# Fix the macros
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
puts [format "figure link_band_top_um %.3f" $band_top]

save_stage
