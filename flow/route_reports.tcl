source $::env(FLOW_DIR)/macro_trim.tcl
source $::env(FLOW_DIR)/timing_reports.tcl
write_timing_reports 5_1_grt
report_clock_tree 5_1_grt_clock
source $::env(FLOW_DIR)/hold_classes.tcl
write_hold_classes $::env(REPORTS_DIR)/5_1_grt_hold.txt fast $::env(HOLD_SLACK_MARGIN)
