# scan_en and scan_mode stay free here: a clock gate whose test enable is held at 1 passes no edge in the
# timer, and the shift paths through the gates would get no hold repair. The sign-off modes hold both.
source $::env(CONSTRAINTS_DIR)/ventnor_ila_interfaces.sdc

# scan enable, south edge, timed against each domain's clock
# scan_en changes only around shift, which runs at 10 ns with a tester budget of 3 ns. Here it arrives with
# the mean clock edge, so that its tree to every scan flop and clock gate gets a whole core period, and it
# keeps its hold check.
set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$reg_outside -max 0 -add_delay [get_ports scan_en]
set_input_delay {*}$reg_outside -min 0 -add_delay [get_ports scan_en]

# test mode
# scan_mode is held in both modes and changes only while the tester sets up, so like the resets it gets a
# bound of one core period and no hold check
set_max_delay 625 -ignore_clock_latency -from [get_ports scan_mode]
set_false_path -hold -from [get_ports scan_mode]

# scan_en reaches both domains, and its arrival counted from one clock is no path into the other's flops
set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks reg_clk]
set_false_path -from [get_clocks reg_clk] -through [get_ports scan_en] -to [get_clocks core_clk]

# resets in shift mode
# The shift mode times hold from the reset pins to their synchronizers' first stages against the
# tester's input delay, which the interface constraints cut for the functional mode. The flow keeps
# that check, so that hold repair covers it too (sign-off read -0.7 ps there without it).
unset_path_exceptions -hold -from [get_ports {core_rst_n reg_rst_n}]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$reg_outside -min 0 [get_ports reg_rst_n]
