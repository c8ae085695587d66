# Cells that keep ample setup slack at the slow corner go from SLVT to LVT, then from LVT to RVT, each of
# which draws less internal power on the workload. The flavors share a footprint, so nothing moves and no
# net is routed again. A swapped cell that then reads under VT_RECOVERY_KEEP of setup or under the hold
# margin on any pin goes back, until none does.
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

proc recover_flavor {from to from_name to_name recover_from keep hold_keep} {
  # candidates
  set swapped {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![regexp "^(.+)_ASAP7_75t_${from}\$" [$master getName] -> base]} continue
    if {[$inst isDoNotTouch] || [string match ICG* $base] || [string match spare_* [$inst getName]]} continue
    if {$to eq "R" && ([string match clkbuf* [$inst getName]] || [string match clock_* [$inst getName]])} continue
    if {[info exists ::port_register_flops] && [lsearch -exact $::port_register_flops $inst] >= 0} continue
    set slower [[ord::get_db] findMaster ${base}_ASAP7_75t_${to}]
    if {$slower eq "NULL" || [$master getType] ne "CORE"} continue
    if {[worst_pin_slack $inst max] < $recover_from} continue
    lappend swapped [list $inst $master $slower]
  }
  foreach item $swapped {
    [lindex $item 0] swapMaster [lindex $item 2]
  }
  set candidates [llength $swapped]

  # back where the swap took too much
  for {set pass 1} {$pass <= 4} {incr pass} {
    set kept {}
    set restored 0
    foreach item $swapped {
      lassign $item inst master
      if {[worst_pin_slack $inst max] < $keep || [worst_pin_slack $inst min] < $hold_keep} {
        $inst swapMaster $master
        incr restored
      } else {
        lappend kept $item
      }
    }
    set swapped $kept
    puts [format "vt recovery pass %d: %d cells back to %s" $pass $restored $from_name]
    if {!$restored} break
  }
  puts [format "vt recovery: %d of %d candidates in %s" [llength $swapped] $candidates $to_name]
}

# The clock tree's buffers keep LVT in the second step, since their flavor sets the insertion delay.
recover_flavor SL L SLVT LVT $recover_from $keep $hold_keep
recover_flavor L R LVT RVT $recover_from $keep $hold_keep
