# scan shift off, so the clock gates follow their enables and every flop captures D
set_case_analysis 0 [get_ports scan_en]
# test mode off, so the reset synchronizers drive the resets
set_case_analysis 0 [get_ports scan_mode]

source constraints/ventnor_ila_interfaces.sdc

# resets
# The bound of one core period on the reset pins (interface constraints) starts at the pin with an input
# delay of 0 on the clock itself, not on its mean arrival at the registers. The first synchronizer stage
# then stays a timed endpoint with the whole period where these constraints are read alone. The flow
# leaves it out, because its hold check of the reset pins in shift mode counts from the mean arrival.
set_input_delay -max 0 -clock core_clk [get_ports core_rst_n]
set_input_delay -max 0 -clock reg_clk [get_ports reg_rst_n]
