# Loaded by every laypnr stage of the flow in place of the platform's PLATFORM_TCL, which it sources first.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# laypnr's hold repair also pads ends that already meet HOLD_SLACK_MARGIN (at one block, 206 buffers for
# 3 ends under the margin); -hold_missed_only keeps it to the ends under the margin, so the margin alone is
# what is kept in hand
if {[llength [info procs repair_timing_helper]] && ![llength [info procs flow_repair_timing_helper]]} {
  rename repair_timing_helper flow_repair_timing_helper
  proc repair_timing_helper {args} {
    flow_repair_timing_helper -hold_missed_only {*}$args
  }
}
