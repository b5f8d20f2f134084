# Engine floorplan

source flow/open.tcl
source flow/engine_geometry.tcl

set slice_master [$db findMaster reduce_slice]
if {$slice_master eq "NULL"} {
  error "no view of reduce_slice"
}
set geometry [engine_geometry [to_microns [$slice_master getWidth]] [to_microns [$slice_master getHeight]]]
puts [format "figure die_um %.3f %.3f" [lindex [dict get $geometry die] 2] [lindex [dict get $geometry die] 3]]
puts [format "figure channels_um %.3f %.3f" [dict get $geometry channel_x] [dict get $geometry channel_y]]

initialize_floorplan -site $::env(SITE) -die_area [dict get $geometry die] -core_area [dict get $geometry core]
source $::env(TRACKS_TCL)

# Keep cells out of the thermal sensor's corner
lassign [dict get $geometry keep_out] x0 y0 x1 y1
create_blockage -region [list $x0 $y0 $x1 $y1]

# Keep every routing layer out of it too
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
  }
}

# Shorten the rows that reach into it, so that no tap lands there
set keep_x0 [to_dbu $x0]
set keep_y0 [to_dbu $y0]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keep_y0 || [$box xMax] <= $keep_x0} {
    continue
  }
  set site [$row getSite]
  set sites [expr {($keep_x0 - [$box xMin]) / [$site getWidth]}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}
puts [format "figure keep_out_um %.3f %.3f %.3f %.3f" $x0 $y0 $x1 $y1]

# Keep the top's logic out of the channels between the slices with soft
# blockages, which the placer heeds and repair buffers may still use. Logic
# that the placer drew into the channels' crossing overflowed global routing
# by 558 gcells.
set slice_width [to_microns [$slice_master getWidth]]
set slice_height [to_microns [$slice_master getHeight]]
set xs {}
set ys {}
dict for {name origin} [dict get $geometry origins] {
  lappend xs [lindex $origin 0]
  lappend ys [lindex $origin 1]
}
set xs [lsort -real -unique $xs]
set ys [lsort -real -unique $ys]
set west [lindex $xs 0]
set east [expr {[lindex $xs end] + $slice_width}]
set south [lindex $ys 0]
set north [expr {[lindex $ys end] + $slice_height}]
set channels {}
foreach x [lrange $xs 1 end] {
  lappend channels [list [expr {$x - [dict get $geometry channel_x]}] $south $x $north]
}
foreach y [lrange $ys 1 end] {
  lappend channels [list $west [expr {$y - [dict get $geometry channel_y]}] $east $y]
}
foreach channel $channels {
  lassign $channel cx0 cy0 cx1 cy1
  set blockage [odb::dbBlockage_create $block [to_dbu $cx0] [to_dbu $cy0] [to_dbu $cx1] [to_dbu $cy1]]
  $blockage setSoft
  puts [format "figure channel_blockage_um %.3f %.3f %.3f %.3f" $cx0 $cy0 $cx1 $cy1]
}

save_stage
