# cells that repair may use, and the padding that every legalization keeps
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_DIR)/product_rules.tcl
pad_wide_cells
