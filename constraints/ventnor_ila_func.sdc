# scan shift off, so the clock gates follow their enables and every flop captures D
set_case_analysis 0 [get_ports scan_en]
# test mode off, so the reset synchronizers drive the resets
set_case_analysis 0 [get_ports scan_mode]

source constraints/ventnor_ila_interfaces.sdc
