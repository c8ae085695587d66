source $::env(FLOW_DIR)/timing_reports.tcl
write_timing_reports 5_1_grt
report_clock_tree 5_1_grt_clock
