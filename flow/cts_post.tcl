# port budgets follow the tree: the constraints are read again with the tree built, so that at_mean_arrival
# names a reference register, before timing is repaired
source $::env(FLOW_DIR)/cells.tcl
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
source $::env(FLOW_DIR)/timing_reports.tcl
write_timing_reports 4_cts
