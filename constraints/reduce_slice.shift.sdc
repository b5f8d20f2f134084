# Reduction slice, scan shift mode

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# Port budgets, half the shift period on every port
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set shift_inputs [all_inputs -no_clocks]
set_input_delay {*}$core -max 5000 $shift_inputs
set_input_delay {*}$core -min 0 $shift_inputs

# Minimum delays from the registers that drive the inputs in every mode, as
# in the functional mode (specification, section Slice port budgets)
set link_inputs [get_ports {in_valid in_data[*]}]
set_input_delay {*}$core -min 26 $link_inputs
set feedthrough_inputs [get_ports {ft_in_valid ft_in_data[*] ft_credit_in}]
set_input_delay {*}$core -min 29 $feedthrough_inputs
set_input_delay {*}$core -min 35 [get_ports mc_grant]
set_input_delay {*}$core -min 27 [get_ports rst_n]
set_output_delay {*}$core -max 5000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
