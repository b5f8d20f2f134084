# Engine slice placement

source flow/open.tcl
source flow/engine_geometry.tcl

set slice_master [$db findMaster reduce_slice]
set geometry [engine_geometry [to_microns [$slice_master getWidth]] [to_microns [$slice_master getHeight]]]

# Place slice 2r west and 2r+1 east in row r, counting rows from the south
dict for {name origin} [dict get $geometry origins] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no slice instance $name"
  }
  place_macro -macro_name $name -location $origin -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts [format "figure slice_um %s %.3f %.3f" $name {*}$origin]
}

save_stage
