include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# functional ECO of release 1.2 (eco.tcl), on the routed block of release 1.1
# Repair keeps the release's own routed margins: setup as SETUP_SLACK_MARGIN on the flow's estimate, hold as
# HOLD_ECO_MARGIN on the routed block's extraction.
export ECO_SETUP_MARGIN = 35
export ECO_HOLD_MARGIN = 10
export ECO_REPAIR_ROUNDS = 3
