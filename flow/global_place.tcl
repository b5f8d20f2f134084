# Global placement

source flow/open.tcl

# Place by timing and routability within the level's layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set padding 0
if {$::env(PLACE_PADDING) ne ""} {
  set padding $::env(PLACE_PADDING)
}
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left $padding -pad_right $padding

# Report timing before repair
estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage
