# Repair and detailed placement

source flow/open.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# Buffer high fanout nets, scan_en among them, and mend slew and load
repair_design

# Repair setup under the derates and uncertainty of the constraints, with the
# tool's hook for paths that must keep more slack
if {[info exists ::env(REPAIR_HOOK)]} {
  source $::env(REPAIR_HOOK)
}
repair_timing -setup -repair_tns 100

# Legalize
detailed_placement
check_placement

# Report timing after repair
estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage
