# setup repair on the legal placement, then legalize again with the padding
source $::env(FLOW_DIR)/cells.tcl

estimate_parasitics -placement
repair_timing_helper -setup
source $::env(FLOW_DIR)/port_registers.tcl
reseat_port_registers
detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement

source $::env(FLOW_DIR)/timing_reports.tcl
write_timing_reports 3_place

write_def $::env(RESULTS_DIR)/3_place.def
