# the legalizer takes the port registers from here
source $::env(FLOW_DIR)/port_registers.tcl
release_port_registers

source $::env(FLOW_DIR)/spares.tcl
place_spares

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
