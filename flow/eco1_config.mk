include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# functional ECO (eco.tcl) on the block's routed database
# Repair keeps the routed block's own margins on its extraction: the setup that the routed hold repair keeps,
# and HOLD_ECO_MARGIN of hold where the input ports' window allows it.
export ECO_SETUP_MARGIN = $(HOLD_ECO_SETUP_MARGIN)
export ECO_HOLD_MARGIN = $(HOLD_ECO_MARGIN)
export ECO_REPAIR_ROUNDS = 3
