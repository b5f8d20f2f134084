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

save_stage
