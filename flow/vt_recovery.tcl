# Cells that keep ample setup slack at the slow corner go from SLVT to LVT, which draws less internal
# power on the workload. The flavors share a footprint, so nothing moves and no net is routed again. A
# swapped cell that then reads under VT_RECOVERY_KEEP of setup or under the hold margin on any pin goes
# back, until none does.
proc worst_pin_slack {inst side} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    set slack [get_property [get_pins [$iterm getName]] slack_$side]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

set recover_from $::env(VT_RECOVERY_SLACK)
set keep $::env(VT_RECOVERY_KEEP)
set hold_keep $::env(HOLD_ECO_MARGIN)

# candidates
set swapped {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(.+)_ASAP7_75t_SL$} [$master getName] -> base]} continue
  if {[$inst isDoNotTouch] || [string match ICG* $base] || [string match spare_* [$inst getName]]} continue
  if {[info exists ::port_register_flops] && [lsearch -exact $::port_register_flops $inst] >= 0} continue
  set lvt [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
  if {$lvt eq "NULL" || [$master getType] ne "CORE"} continue
  if {[worst_pin_slack $inst max] < $recover_from} continue
  lappend swapped [list $inst $master]
}
foreach pair $swapped {
  [lindex $pair 0] swapMaster [[ord::get_db] findMaster [regsub {_SL$} [[lindex $pair 1] getName] {_L}]]
}
set candidates [llength $swapped]

# back to SLVT where the swap took too much
for {set pass 1} {$pass <= 4} {incr pass} {
  set kept {}
  set restored 0
  foreach pair $swapped {
    lassign $pair inst master
    if {[worst_pin_slack $inst max] < $keep || [worst_pin_slack $inst min] < $hold_keep} {
      $inst swapMaster $master
      incr restored
    } else {
      lappend kept $pair
    }
  }
  set swapped $kept
  puts [format "vt recovery pass %d: %d cells back to SLVT" $pass $restored]
  if {!$restored} break
}
puts [format "vt recovery: %d of %d candidates in LVT" [llength $swapped] $candidates]
