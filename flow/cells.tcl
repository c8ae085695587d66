# cells that repair may use, and the padding that every legalization keeps
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_DIR)/product_rules.tcl
pad_wide_cells

# The reset bypass stays the AO22 that the RTL instantiates. Timing repair remapped it into an OA21 whose
# consensus term passes the reset pin to every register with scan_mode at 0, which sign-off's crossing
# search then found as 1,799 unlisted crossings.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *_reset.u_bypass [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
