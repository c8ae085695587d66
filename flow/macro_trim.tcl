# Macro clock branches trimmed on global-route parasitics. The balancing after the tree works on placement
# estimates, and on the routed block the macros came out 2 to 21 ps earlier than their target against the
# registers, which widened the skew with macro clock pins from 35 to 44 ps. Here the cells of each macro
# branch (its delay cells and its buffer) take whichever threshold voltages bring the macro pins nearest
# the target. The flavors share a footprint, so nothing moves and no net is routed again.
source $::env(FLOW_DIR)/clock_branches.tcl

set block [ord::get_db_block]
set db [ord::get_db]
estimate_parasitics -global_routing

set latest 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^clock_tap_\d+$} $name] || [string match ICG* [[$inst getMaster] getName]]} {
    set pins [branch_loads $inst]
    if {[llength $pins]} {
      set latest [expr {max($latest, [mean_arrival $pins])}]
    }
  }
}
set target [expr {$latest - $::env(CLOCK_MACRO_ADVANCE)}]

proc flavors {master} {
  regsub {_ASAP7_75t_(SL|L|R)$} [$master getName] {} base
  set found {}
  foreach vt {SL L R} {
    set other [[ord::get_db] findMaster ${base}_ASAP7_75t_$vt]
    if {$other ne "NULL"} {
      lappend found $other
    }
  }
  return $found
}

# every choice of flavors for the cells in the list, as lists of masters
proc choices {cells} {
  if {![llength $cells]} {
    return [list {}]
  }
  set result {}
  foreach rest [choices [lrange $cells 1 end]] {
    foreach master [flavors [[lindex $cells 0] getMaster]] {
      lappend result [linsert $rest 0 $master]
    }
  }
  return $result
}

set before {}
set after {}
foreach buffer [$block getInsts] {
  if {![regexp {^clock_macro_\d+$} [$buffer getName]]} continue

  # the macro clock pins behind the branch's gates
  set pins {}
  foreach gate_pin [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$gate_pin isOutputSignal]} continue
    foreach iterm [[[[$gate_pin getInst] findITerm GCLK] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend pins [$iterm getName]
      }
    }
  }

  # the buffer and the delay cells ahead of it
  set cells [list $buffer]
  set driver [[[$buffer findITerm A] getNet] getFirstOutput]
  while {$driver ne "NULL" && [string match [$buffer getName]_delay_* [[$driver getInst] getName]]} {
    lappend cells [$driver getInst]
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }

  # the tree's cells are dont_touch against repair, and only change flavor here
  set held [lmap cell $cells { $cell isDoNotTouch }]
  foreach cell $cells {
    $cell setDoNotTouch 0
  }

  set start [mean_arrival $pins]
  set best [lmap cell $cells { $cell getMaster }]
  set best_miss [expr {abs($start - $target)}]
  foreach choice [choices $cells] {
    foreach cell $cells master $choice {
      $cell swapMaster $master
    }
    set miss [expr {abs([mean_arrival $pins] - $target)}]
    if {$miss < $best_miss} {
      set best $choice
      set best_miss $miss
    }
  }
  foreach cell $cells master $best flag $held {
    $cell swapMaster $master
    $cell setDoNotTouch $flag
  }
  lappend before [expr {$start - $target}]
  lappend after [expr {[mean_arrival $pins] - $target}]
}

set before [lsort -real $before]
set after [lsort -real $after]
puts [format "macro trim: target %.1f ps; macros %.1f to %.1f ps from it before, %.1f to %.1f ps after" $target \
  [lindex $before 0] [lindex $before end] [lindex $after 0] [lindex $after end]]
