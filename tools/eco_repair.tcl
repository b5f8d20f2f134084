# Timing repair of the ECO stage

# Repair hold only at the ends that miss the margin, with laypnr's
# -hold_missed_only. Without it, hold repair also pads the ends that meet
# the margin, and one miss of 0.1 ps at the top took 5,213 hold buffers.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) -hold_missed_only
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
puts "ECO repair with $::env(ECO_SETUP_MARGIN) ps of setup and $::env(ECO_HOLD_MARGIN) ps of hold margin, missed ends alone"
