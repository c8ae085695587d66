source $::env(FLOW_DIR)/cells.tcl

set block [ord::get_db_block]

# the spare flops hang on their leaves now, and nothing may change them from here on
source $::env(FLOW_DIR)/spares.tcl
spare_flops_dont_touch

source $::env(FLOW_DIR)/clock_branches.tcl

set branches {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clock_tap_* $name] || [string match ICG* [[$inst getMaster] getName]]} {
    set pins [branch_loads $inst]
    if {![llength $pins]} continue
    dict set branches $name $pins
  }
}

# Each macro's clock gates stand beside its clock pins behind a buffer of their own, fed from the branch
# net of the nearest tap, and the macro is balanced below like a tap. With the gate's delay the macro sits
# about as deep as the registers.
set macros [dict create]
foreach gate_pin $::clock_macro_gates {
  set gate [$gate_pin getInst]
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      dict lappend macros [$iterm getInst] [list $gate $iterm]
    }
  }
}
set taps {}
foreach inst [$block getInsts] {
  if {[string match clock_tap_* [$inst getName]]} {
    set box [$inst getBBox]
    lappend taps [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
# The gate drives the macro's clock pin (25 fF) on its own: the wrapper's ICGx1 took 186 ps to do so at
# the slow corner, with a slew of 286 ps.
set gate_master [[ord::get_db] findMaster $::env(CLOCK_MACRO_GATE_CELL)]
set index 0
dict for {macro gates} $macros {
  lassign [[lindex $gates 0 1] getAvgXY] found x y
  set best ""
  foreach tap $taps {
    lassign $tap inst tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set parent [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_MACRO_CELL)] clock_macro_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $parent setDoNotTouch 0
  [$buffer findITerm A] connect $parent
  $parent setDoNotTouch 1
  set net [odb::dbNet_create $block clock_macro_out_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  set pins {}
  foreach pair $gates {
    lassign $pair gate pin
    lassign [$pin getAvgXY] found pin_x pin_y
    $gate swapMaster $gate_master
    $gate setLocation $pin_x $pin_y
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect $net
    lappend pins [$pin getName]
  }
  $buffer setDoNotTouch 1
  dict set branches clock_macro_$index $pins
  incr index
}
detailed_placement
puts "clock tree: [dict size $macros] macros, [llength $::clock_macro_gates] gates, on buffers of their own"

# The leaf buffers go back to LVT. They carry most of the tree's power, and in SLVT they drew 14.3 mW on
# the workload against 11.5 mW in LVT, while the levels above them set most of the insertion delay.
set leaves 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  set master [$inst getMaster]
  if {![regsub {_ASAP7_75t_SL$} [$master getName] {_ASAP7_75t_L} lvt]} continue
  $inst swapMaster [[ord::get_db] findMaster $lvt]
  incr leaves
}
puts "clock tree: $leaves leaf buffers in LVT"

# The tree builder balances each tap and gate on its own. Branches that arrive early get a chain of
# delay cells ahead of their tap or gate, up to the latest branch. Each new stage takes whichever delay
# cell lands nearest the target, and is taken out again if it lands further off than the branch was.
estimate_parasitics -placement
set latest 0.0
dict for {name pins} $branches {
  set latest [expr {max($latest, [mean_arrival $pins])}]
}
set delay_cells [lmap cell $::env(CLOCK_DELAY_CELLS) { [ord::get_db] findMaster $cell }]
set inserted 0
dict for {name pins} $branches {
  set inst [$block findInst $name]
  set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
  set box [$inst getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  set held [$inst isDoNotTouch]
  set base [regsub -all {[^A-Za-z0-9]+} [string map {\\ ""} $name] _]
  set target $latest
  if {[string match clock_macro_* $name]} {
    set target [expr {$latest - $::env(CLOCK_MACRO_ADVANCE)}]
  }
  set stage 0
  while {[set before [mean_arrival $pins]] < $target - $::env(CLOCK_BALANCE_STEP)} {
    set net [[$inst findITerm $input] getNet]
    $net setDoNotTouch 0
    $inst setDoNotTouch 0
    insert_buffer -buffer_cell [[lindex $delay_cells 0] getName] -load_pins [get_pins $name/$input] \
      -location $location -buffer_name ${base}_delay_$stage -net_name ${base}_delayed_$stage
    set chain [[$inst findITerm $input] getNet]
    set buffer [[$chain getFirstOutput] getInst]
    estimate_parasitics -placement
    set best ""
    foreach cell $delay_cells {
      $buffer swapMaster $cell
      set miss [expr {abs($target - [mean_arrival $pins])}]
      if {$best eq "" || $miss < $best_miss} {
        set best $cell
        set best_miss $miss
      }
    }
    $buffer swapMaster $best
    if {$best_miss >= $target - $before} {
      [$inst findITerm $input] disconnect
      [$inst findITerm $input] connect $net
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $chain
      $net setDoNotTouch 1
      $inst setDoNotTouch $held
      estimate_parasitics -placement
      break
    }
    $net setDoNotTouch 1
    $inst setDoNotTouch $held
    $chain setDoNotTouch 1
    $buffer setDoNotTouch 1
    puts [format "clock tree: %s delayed from %.1f ps by %s, now %.1f ps early" $name $before [$best getName] $best_miss]
    incr stage
    incr inserted
  }
}
detailed_placement
puts [format "clock tree: %d delay buffers, branches balanced to %.1f ps" $inserted $latest]

# the new tree cells take their supplies
global_connect

# port budgets follow the tree: the constraints are read again with the tree built, so that at_mean_arrival
# names a reference register, before timing is repaired
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement
source $::env(FLOW_DIR)/timing_reports.tcl
source $::env(FLOW_DIR)/hold_classes.tcl
report_clock_tree 4_cts_tree
write_hold_classes $::env(REPORTS_DIR)/4_cts_hold_before.txt fast $::env(HOLD_SLACK_MARGIN)
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb
repair_timing_helper
source $::env(FLOW_DIR)/port_registers.tcl
reseat_port_registers
detailed_placement
estimate_parasitics -placement
write_timing_reports 4_cts
write_hold_classes $::env(REPORTS_DIR)/4_cts_hold_after.txt fast $::env(HOLD_SLACK_MARGIN)
