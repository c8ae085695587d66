source $::env(FLOW_DIR)/floorplan_plan.tcl
plan_floorplan

# place_macro moves each macro by at most a track so that its M4 pins lie on the M4 tracks; without that
# the router finds no access point on them
set block [ord::get_db_block]
dict for {name placement} $::plan_macros {
  lassign $placement x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
}

# The pins are 24 nm long at the macro edge. Where an M5 track crosses them the router drops vias into
# the pin column, which break M4 spacing between neighbouring pins, so each macro is shifted by under
# one M5 pitch until its pin column lies between two M5 tracks.
# Macros standing back to back keep the wide-metal spacing of M4 (72 nm) between their obstructions, in
# whole M5 pitches.
set m5 [[[ord::get_db] getTech] findLayer M5]
lassign [[$block findTrackGrid $m5] getGridPatternX 0] m5_origin m5_count m5_pitch
set pin_length 24
set target [expr {($m5_pitch - $pin_length) / 2}]
set least_gap 72
set order [lsort -index 1 -integer [lsort -index 2 -integer [dict values [dict map {name placement} $::plan_macros {
  set box [[$block findInst $name] getBBox]
  list $name [$box yMin] [$box xMin]
}]]]]
set previous {}
foreach entry $order {
  lassign $entry name
  set orientation [lindex [dict get $::plan_macros $name] 2]
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set pin_start [expr {$orientation eq "MY" ? [$box xMax] - $pin_length : [$box xMin]}]
  set residue [expr {($pin_start - $m5_origin) % $m5_pitch}]
  set shift [expr {($target - $residue) % $m5_pitch}]
  if {$shift > $m5_pitch / 2} {
    set shift [expr {$shift - $m5_pitch}]
  }
  set x [expr {[$box xMin] + $shift}]
  if {[llength $previous] && [lindex $previous 0] == [$box yMin]} {
    while {$x < [lindex $previous 1] + $least_gap} {
      set x [expr {$x + $m5_pitch}]
    }
  }
  $inst setPlacementStatus PLACED
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus FIRM
  set previous [list [$box yMin] [[$inst getBBox] xMax]]
}
