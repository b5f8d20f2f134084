# Slice views for the top level

# Read the routed slice at one corner, behind its built clock tree
set_thread_count $::env(PNR_THREADS)
read_db $::env(IN_DB)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
source $::env(RC_TCL)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Time the routed wires by the extraction of the final stage
read_spef $::env(VIEW_SPEF)

# Write the timing model, and the abstract once
write_timing_model -library_name $::env(TOP)_$::env(VIEW_CORNER) -cell_name $::env(TOP) $::env(VIEW_LIB)
if {$::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
puts "stage views wrote $::env(VIEW_LIB)"
