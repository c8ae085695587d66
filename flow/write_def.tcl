read_db $::env(LAYOUT_DB)

# the reserved-track blockages only steer the router, so the DEF leaves them out, as the flow's own does
if {[info exists ::env(LAYOUT_FINAL)]} {
  foreach obstruction [[ord::get_db_block] getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
}
write_def $::env(LAYOUT_DEF)
