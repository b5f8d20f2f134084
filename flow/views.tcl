# Slice views for the top level

# Read the placed slice at one corner
set_thread_count $::env(PNR_THREADS)
read_db $::env(IN_DB)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_sdc $::env(VIEW_SDC)
source $::env(RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# Write the timing model, and the abstract once
write_timing_model -library_name $::env(TOP)_$::env(VIEW_CORNER) -cell_name $::env(TOP) $::env(VIEW_LIB)
if {$::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
puts "stage views wrote $::env(VIEW_LIB)"
