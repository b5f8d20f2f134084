# Stage set-up

set_thread_count $::env(PNR_THREADS)
puts "stage $::env(STAGE) of $::env(TOP)"

# Read the views, then the netlist for the first stage or the previous stage's database
if {[string match *.v $::env(IN_DB)]} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(EXTRA_LEFS)] {
    read_lef $lef
  }
}
foreach lib [concat $::env(SLOW_LIBS) $::env(EXTRA_LIBS)] {
  read_liberty $lib
}
if {[string match *.v $::env(IN_DB)]} {
  read_verilog $::env(IN_DB)
  link_design $::env(TOP)
} else {
  read_db $::env(IN_DB)
}

read_sdc $::env(FUNC_SDC)
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE)

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Convert between microns and database units
proc to_dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}
proc to_microns {units} {
  return [expr {double($units) / $::dbu}]
}

# Save the stage
proc save_stage {} {
  write_db $::env(OUT_DB)
  puts "stage $::env(STAGE) saved to $::env(OUT_DB)"
}
