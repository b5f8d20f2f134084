# Scan timing of the flow

# Time scan_en's hold against each clock from the registers' mean arrival, as
# the shift mode does, so that repair mends the paths from scan_en to the scan
# enables. Its setup is left to the shift mode, whose period is 10 ns.
set add {}
foreach clock [all_clocks] {
  set_input_delay {*}[at_mean_arrival [get_name $clock]] -min 0 {*}$add [get_ports scan_en]
  set add -add_delay
}

# Leave the setup of the scan ports to the shift mode too, where they have
# 5 ns. At the core clock's budgets a chain's port on the south edge cannot
# reach a slice in the north row, and with scan_en low no data crosses them.
# Their hold stays timed.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]
