# Routed repair of the ECO stage

# Repair setup and hold on the extracted wires with laypnr's routed repair,
# which reroutes and extracts the changed nets after each round and undoes a
# round that loses. OpenROAD's flow does the same in a sequence of its own
# commands; the margins are the flow's.
repair_routed_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
puts "routed repair with $::env(SETUP_MARGIN) ps of setup and $::env(HOLD_MARGIN) ps of hold margin"
