# Clock branches trimmed on global-route parasitics. The balancing after the tree works on placement
# estimates, and on the routed block the branches drift from it: the macros came out 2 to 21 ps earlier
# than their target (release 1.1), and in the first layout of release 2.3 the sender's and the slots' gates
# 10 ps later and a north-west tap 10 ps earlier than the register mean. Here the delay cells and the head
# of each register branch take whichever threshold voltages bring its registers nearest the register mean,
# and then the cells of each macro branch those that bring its pins nearest the mean less the macro
# advance. The flavors share a footprint, so nothing moves and no net is routed again.
source $::env(FLOW_DIR)/clock_branches.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# the routed skew stage runs this on the extracted parasitics already read
if {![info exists ::clock_trim_routed]} {
  estimate_parasitics -global_routing
}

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

# the cells of a branch take the flavors that bring its pins nearest the target; the tree's cells are
# dont_touch against repair, and only change flavor here
proc trim_branch {cells pins target} {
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
  list [expr {$start - $target}] [expr {[mean_arrival $pins] - $target}]
}

# a branch's head and the delay cells ahead of it
proc branch_cells {head} {
  set cells [list $head]
  set input [expr {[string match ICG* [[$head getMaster] getName]] ? "CLK" : "A"}]
  set base [regsub -all {[^A-Za-z0-9]+} [string map {\\ ""} [$head getName]] _]
  set driver [[[$head findITerm $input] getNet] getFirstOutput]
  while {$driver ne "NULL" && [string match ${base}_delay_* [[$driver getInst] getName]]} {
    lappend cells [$driver getInst]
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  return $cells
}

# register branches to the register mean
set branches {}
set sum 0.0
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^clock_tap_\d+$} $name] || ([string match ICG* [[$inst getMaster] getName]] && ![string match *u_ram* $name])} {
    set pins [branch_loads $inst]
    if {[llength $pins]} {
      lappend branches $inst $pins
      set sum [expr {$sum + [mean_arrival $pins] * [llength $pins]}]
      incr count [llength $pins]
    }
  }
}
set register_target [expr {$sum / $count}]
set before {}
set after {}
foreach {head pins} $branches {
  lassign [trim_branch [branch_cells $head] $pins $register_target] start end
  lappend before $start
  lappend after $end
}
set before [lsort -real $before]
set after [lsort -real $after]
puts [format "branch trim: register mean %.1f ps; branches %.1f to %.1f ps from it before, %.1f to %.1f ps after" \
  $register_target [lindex $before 0] [lindex $before end] [lindex $after 0] [lindex $after end]]

set target [expr {$register_target - $::env(CLOCK_MACRO_ADVANCE)}]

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
  lassign [trim_branch [branch_cells $buffer] $pins $target] start end
  lappend before $start
  lappend after $end
}

set before [lsort -real $before]
set after [lsort -real $after]
puts [format "macro trim: target %.1f ps; macros %.1f to %.1f ps from it before, %.1f to %.1f ps after" $target \
  [lindex $before 0] [lindex $before end] [lindex $after 0] [lindex $after end]]
