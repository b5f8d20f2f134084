# Detailed route

source flow/open.tcl

set out $::env(BUILD_DIR)

# Fill the rows before routing, so that the router sees the decaps' metal
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Route, and route again from the wires that stand while violations remain,
# up to a number of calls; then stop with a DEF to look at
for {set call 1} {$call <= $::env(ROUTE_CALLS)} {incr call} {
  detailed_route -output_drc $out/route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  set violations [detailed_route_num_drvs]
  puts "figure route_violations_call_$call $violations"
  if {!$violations} {
    break
  }
}
puts "figure route_violations $violations"
if {$violations} {
  write_def $out/violations.def
  error "detailed route leaves $violations violations; see $out/route_drc.rpt"
}

# Save the routed layout, and its DEF for the extraction of an ECO
global_connect
write_def [file rootname $::env(OUT_DB)].def
save_stage
