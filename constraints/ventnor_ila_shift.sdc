# times in ps and capacitances in fF, as in the ASAP7 libraries
source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# reg_clk
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 20 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# scan shift on, so every flop loads SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# test mode on, so the reset pins drive the resets directly, bypassing the synchronizers
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the macros have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]

set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# core_clk ports, tester budget
set core_inputs [get_ports {in_data[*] in_update obs_data[*] obs_valid peer_rx_data[*] peer_rx_valid peer_rx_last peer_tx_ready core_rst_n}]
set core_outputs [get_ports {out_data[*] peer_rx_ready peer_tx_data[*] peer_tx_valid peer_tx_last}]
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# reg_clk ports, tester budget
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] reg_rst_n}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_outside -max 3000 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max 3000 $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# scan chains, chain 15 on reg_clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 3000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_input_delay {*}$reg_outside -max 3000 [get_ports {scan_in[15]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$core_outside -max 3000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_output_delay {*}$reg_outside -max 3000 [get_ports {scan_out[15]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[15]}]

# register bridge crossings
# in shift the flops load SI, so the functional crossings carry nothing; they keep the functional bound of
# one core period without a hold check, because the tester may run the two clocks apart
set_max_delay 625 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 625 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
