# core_clk H-tree; reg_clk is left to the tree builder
source $::env(FLOW_DIR)/cells.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set entry_master [$db findMaster $::env(CLOCK_ROOT_CELL)]
set branch_master [$db findMaster $::env(CLOCK_BRANCH_CELL)]

proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Nets and cells never share a name: a parasitics file writes a net's inner nodes as NET:N, which a
# reader takes for a pin of the cell of that name.
proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc tree_cell {master name x y input output} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [dbu [expr {$x - [um [$master getWidth]] / 2}]] [dbu [expr {$y - [um [$master getHeight]] / 2}]]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

proc pin_centre {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [um $x] [um $y]
}

proc nearest {points x y} {
  set best -1
  set distance 0
  set index 0
  foreach point $points {
    set d [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$best < 0 || $d < $distance} {
      set best $index
      set distance $d
    }
    incr index
  }
  return $best
}

# H-tree geometry
set x0 [um [$core xMin]]
set y0 [um [$core yMin]]
set width [expr {[um [$core xMax]] - $x0}]
set height [expr {[um [$core yMax]] - $y0}]
set centre_x [expr {$x0 + $width / 2}]
set centre_y [expr {$y0 + $height / 2}]

set root_net [[$block findBTerm core_clk] getNet]
set sinks [$root_net getITerms]

# The macros' clock gates come off the clock until the tree is built (cts_post.tcl puts them back),
# because the tree builder gives them a tree of their own that arrives well before the registers.
proc drives_macro {gate} {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

set ::clock_macro_gates {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]] && [drives_macro $inst]} {
    lappend ::clock_macro_gates $iterm
    $iterm disconnect
  }
}
set sinks [$root_net getITerms]

# entry at the south pin, root at the centre
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set spine [clock_net clock_spine]
set tree_cells [list [tree_cell $entry_master clock_entry $pin_x [expr {$y0 + 1.0}] $root_net $spine]]
set level_one [clock_net clock_h1]
lappend tree_cells [tree_cell $entry_master clock_root $centre_x $centre_y $spine $level_one]

# four branches at the quadrant centres, sixteen taps at the centres of their quarters
set taps {}
set tap_nets {}
set branch_nets {}
set branch 0
foreach dy {-1 1} {
  foreach dx {-1 1} {
    set bx [expr {$centre_x + $dx * $width / 4}]
    set by [expr {$centre_y + $dy * $height / 4}]
    set net [clock_net clock_h2_$branch]
    lappend tree_cells [tree_cell $branch_master clock_branch_$branch $bx $by $level_one $net]
    lappend branch_nets $net
    foreach ty {-1 1} {
      foreach tx {-1 1} {
        set tap [llength $taps]
        set x [expr {$bx + $tx * $width / 8}]
        set y [expr {$by + $ty * $height / 8}]
        set tap_net [clock_net clock_tap_out_$tap]
        lappend tree_cells [tree_cell $branch_master clock_tap_$tap $x $y $net $tap_net]
        lappend taps [list $x $y $branch]
        lappend tap_nets $tap_net
      }
    }
    incr branch
  }
}

# Each clock gate stands at the centre of its registers and takes its clock from the root's net, in place
# of a branch buffer. A gate beside a branch point could sit 90 um from a tile that the placer had spread
# over the die, and its tree then set the insertion delay of every branch (release 2.1, tile 5).
set group_gate_master [$db findMaster $::env(CLOCK_GROUP_GATE_CELL)]
set gated_nets {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  set gated [[$inst findITerm GCLK] getNet]
  foreach load [$gated getITerms] {
    if {[$load isOutputSignal]} continue
    lassign [pin_centre $load] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  $inst swapMaster $group_gate_master
  $inst setLocation [dbu [expr {$sum_x / $count}]] [dbu [expr {$sum_y / $count}]]
  $iterm disconnect
  $iterm connect $level_one
  lappend gated_nets $gated
}

# registers on the ungated clock go to their nearest tap
set moved 0
foreach iterm $sinks {
  if {[$iterm getNet] ne $root_net} continue
  lassign [pin_centre $iterm] x y
  set tap_net [lindex $tap_nets [nearest $taps $x $y]]
  $iterm disconnect
  $iterm connect $tap_net
  incr moved
}

detailed_placement
foreach inst $tree_cells {
  $inst setPlacementStatus FIRM
}
foreach object [concat $tree_cells $root_net $spine $level_one $branch_nets] {
  $object setDoNotTouch 1
}
puts [format "clock tree: H-tree of %d cells, %d registers on %d taps, %d gates, %d macro clock gates held back" \
  [llength $tree_cells] $moved [llength $taps] [llength $gated_nets] [llength $::clock_macro_gates]]

# the tree builder works below the taps and the gates only
set clock_nets [concat $tap_nets $gated_nets [[$block findBTerm reg_clk] getNet]]
set ::env(CTS_ARGS) [list -clk_nets [lmap net $clock_nets { $net getName }] -buf_list $::env(CLOCK_BUFFERS) \
  -max_skew $::env(CTS_MAX_SKEW)]
