# Reduction slice, functional mode

# Clock
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan off in functional mode; the shift mode times scan_en as a port.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads. Each output interface carries the largest load that
# the top's wire and pins put on one of its bits in the flat timing of
# releases 1.2 and 1.3 in either revision, with 10% for the top's next
# layout (specification, section Slice port budgets).
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 33 [get_ports {out_valid out_data[*]}]
set_load 36 [get_ports {ft_out_valid ft_out_data[*] ft_credit_out}]
set_load 32 [get_ports {mc_request mc_group[*]}]
set_load 28 [get_ports {err_op_mismatch err_slot_conflict err_repeated_child}]
set_load 20 [get_ports in_credit]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the macros by 10% because their Liberty is a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile*]

# Port budgets
#
# Every slice input goes straight to a register and every output comes
# straight from one. An input may arrive 300 ps after the mean clock arrival
# at the slice's registers, which leaves 833 - 25 - 300 = 508 ps inside the
# slice. Each output interface may leave no later than the top's part of its
# paths allows, as the flat timing of release 1.2 measured it at SS, with
# 20 ps of margin (specification, section Slice port budgets).
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set port_budget 300

# Input link and feedthrough. Each input comes from a register of the top
# or of the west slice, whose clock arrival, clock-to-output and wire give
# the least arrival that the flat timing of release 1.1 measured at FF, less
# 10 ps (specification, section Slice port budgets). The flat timing of each
# build must still meet these minimum delays.
set link_inputs [get_ports {in_valid in_data[*]}]
set_input_delay {*}$core -max $port_budget $link_inputs
set_input_delay {*}$core -min 26 $link_inputs

set feedthrough_inputs [get_ports {ft_in_valid ft_in_data[*] ft_credit_in}]
set_input_delay {*}$core -max $port_budget $feedthrough_inputs
set_input_delay {*}$core -min 29 $feedthrough_inputs

set feedthrough_outputs [get_ports {ft_out_valid ft_out_data[*] ft_credit_out}]
set_output_delay {*}$core -max 515 $feedthrough_outputs
set_output_delay {*}$core -min 0 $feedthrough_outputs

set_output_delay {*}$core -max 450 [get_ports in_credit]
set_output_delay {*}$core -min 0 [get_ports in_credit]

# Results, multicast and errors. mc_grant's minimum is the least arrival of
# release 1.2's top, 45.6 ps at FF, less 10 ps, since that top gave less
# than release 1.1's 60.6 ps.
set result_inputs [get_ports {mc_grant}]
set_input_delay {*}$core -max $port_budget $result_inputs
set_input_delay {*}$core -min 35 $result_inputs

set result_outputs [get_ports {out_valid out_data[*]}]
set_output_delay {*}$core -max 535 $result_outputs
set_output_delay {*}$core -min 0 $result_outputs

set multicast_outputs [get_ports {mc_request mc_group[*]}]
set_output_delay {*}$core -max 525 $multicast_outputs
set_output_delay {*}$core -min 0 $multicast_outputs

set error_outputs [get_ports {err_op_mismatch err_slot_conflict err_repeated_child}]
set_output_delay {*}$core -max 345 $error_outputs
set_output_delay {*}$core -min 0 $error_outputs

# Reset from the top's registered reset tree
set_input_delay {*}$core -max $port_budget [get_ports rst_n]
set_input_delay {*}$core -min 27 [get_ports rst_n]

# Scan ports, at the link budget. scan_in comes from the top's own scan
# ports, so its minimum delay stays 0. The scan flop's SI hold check holds
# whatever scan_en is, so with scan_en held low the chain links and scan_in
# are still timed for hold in this mode.
set_input_delay {*}$core -max $port_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $port_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
