# Synthesis

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, macros and hardened partitions last
foreach lib [concat $::env(SLOW_LIBS) $::env(SYNTH_EXTRA_LIBS)] {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE)
set_tie_cells -high $::env(TIE_HIGH) -low $::env(TIE_LOW)

# Read the sources, with hardened partitions as black boxes
set blackbox_options {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend blackbox_options -blackbox $module
}
set include_options {}
foreach folder $::env(SYNTH_INCLUDES) {
  lappend include_options -include $folder
}
read_rtl -top $top {*}$include_options {*}$blackbox_options {*}$::env(SYNTH_SOURCES)

# Keep every register of the text under its own name and polarity, because
# the sign-off check against the RTL pairs registers by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep units apart in the report, optimising across their borders
set_keep_hierarchy -all -across -min_size $::env(SYNTH_UNIT_SIZE)

# Constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# Reports
report_results > $out/synth_results.rpt
report_cell_usage > $out/synth_units.rpt
report_cell_usage -flat > $out/synth_cells.rpt
report_estimate -path_count 4 > $out/synth_estimate.rpt
report_checks -path_count 20 > $out/synth_paths.rpt
write_register_record -flat $out/synth_registers.tsv

write_netlist -flat -paths $out/synth.v
