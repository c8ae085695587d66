source $::env(FLOW_DIR)/cells.tcl

# held at their pins through global placement
source $::env(FLOW_DIR)/port_registers.tcl
place_port_registers
