source $::env(FLOW_DIR)/floorplan_plan.tcl
plan_floorplan

set block [ord::get_db_block]
dict for {name placement} $::plan_macros {
  lassign $placement x y orientation
  set inst [$block findInst $name]
  $inst setOrient $orientation
  $inst setLocation [plan_dbu $x] [plan_dbu $y]
  $inst setPlacementStatus FIRM
}
