# All-reduce engine, functional mode

# Core clock
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 25 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Hold scan off in functional mode; the shift mode times scan_en as a port.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the macros by 10% because their Liberty is a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile*]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Ingress channels
set ingress_inputs [get_ports {ingress*_valid ingress*_header[*] ingress*_payload[*]}]
set_input_delay {*}$core -max 375 $ingress_inputs
set_input_delay {*}$core -min 0 $ingress_inputs
set_output_delay {*}$core -max 330 [get_ports {ingress*_ready}]
set_output_delay {*}$core -min 0 [get_ports {ingress*_ready}]

# Egress ports
set_input_delay {*}$core -max 375 [get_ports {egress*_ready}]
set_input_delay {*}$core -min 0 [get_ports {egress*_ready}]
set egress_outputs [get_ports {egress*_valid egress*_header[*] egress*_payload[*]}]
set_output_delay {*}$core -max 330 $egress_outputs
set_output_delay {*}$core -min 0 $egress_outputs

# APB and interrupt
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Scan ports, at the budgets of their clocks' channels. The scan flop's SI
# hold check holds whatever scan_en is, so with scan_en held low the chain
# links and scan_in are still timed for hold here. Chains 0 to 27 shift on
# clk and chain 28 on pclk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 28} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 375 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 330 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$apb -max 5000 [get_ports {scan_in[28]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[28]}]
set_output_delay {*}$apb -max 5000 [get_ports {scan_out[28]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[28]}]

# Leave the scan ports' setup to the shift mode, which gives them 5 ns. With
# scan_en held low no register takes scan_in (the equivalence proof holds
# scan_en at 0 and the RTL reads no scan_in), and the chip reads scan_out
# only in shift mode. Their hold stays timed.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

# Bound each reset's release to one period of the faster clock, because both
# are asserted asynchronously and released through reset synchronizers.
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Bound the command and event handshakes between clk and pclk to one clk
# period, so that their fields settle before the request is seen through the
# synchronizer, and leave their hold to the synchronizers. The bounds start
# at the handshakes' own registers alone, so that any other path between the
# clocks stays timed and fails, and ports keep their budgets.
set clk_registers [all_registers -clock clk]
set pclk_registers [all_registers -clock pclk]
set command_registers [get_cells {u_regs.u_apb.command_request* u_regs.u_apb.command_index*
  u_regs.u_apb.command_entry* u_regs.u_apb.command_release* u_regs.u_apb.event_ack*}]
set event_registers [get_cells {u_regs.u_command.command_ack* u_regs.u_event.event_request*
  u_regs.u_event.event_first_source* u_regs.u_event.event_first_valid* u_regs.u_event.event_first_cause*
  u_regs.u_event.event_slice* u_regs.u_event.event_no_free_slot* u_regs.u_event.event_ingress*}]
set_max_delay 833 -ignore_clock_latency -from $event_registers -to $pclk_registers
set_max_delay 833 -ignore_clock_latency -from $command_registers -to $clk_registers
set_false_path -hold -from $event_registers -to $pclk_registers
set_false_path -hold -from $command_registers -to $clk_registers

# Hold the constant fields of west slices' results at 0 where they enter the
# east slices' feedthrough, because result words always carry kind 0 and an
# expected mask of 0, so these pins are driven by tie cells and launch nothing.
set result_constant_pins {}
foreach east {u_slice1 u_slice3 u_slice5} {
  for {set bit 296} {$bit < 312} {incr bit} {
    lappend result_constant_pins "$east/ft_in_data\[$bit\]"
  }
  lappend result_constant_pins "$east/ft_in_data\[320\]" "$east/ft_in_data\[321\]"
}
set_case_analysis 0 [get_pins $result_constant_pins]
