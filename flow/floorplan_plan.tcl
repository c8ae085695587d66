# a facing pair is a macro in MY (pins east) and one in R0 (pins west) with one channel between them for
# both pin columns. The channel takes the routing of the pins that carry signals on the vertical layers,
# and hold buffers for every data input.

set ::plan_tracks_per_um 24.0
set ::plan_hold_buffers 5
set ::plan_fill 0.6
set ::plan_edge_margin 6.0
set ::plan_north_margin 3.0
set ::plan_pin_pitch_tracks 10

proc plan_um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc plan_dbu {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc plan_snap {value origin step} {
  expr {$origin + round(($value - $origin) / $step) * $step}
}

# whole rows that hold a height
proc plan_rows {height} {
  expr {ceil($height / $::plan_row - 1e-6) * $::plan_row}
}

proc plan_natural_key {name} {
  set key ""
  set start 0
  foreach range [regexp -all -indices -inline {\d+} $name] {
    lassign $range first last
    append key [string range $name $start [expr {$first - 1}]] [format %08d [scan [string range $name $first $last] %d]]
    set start [expr {$last + 1}]
  }
  append key [string range $name $start end]
}

# a macro master's instances below a module, in natural name order
proc plan_macros {master prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "$prefix*" [$inst getName]]} {
      lappend found [list [plan_natural_key [$inst getName]] $inst]
    }
  }
  lmap pair [lsort -index 0 $found] { lindex $pair 1 }
}

proc plan_driver_master {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] getMaster] getName]
    }
  }
  return ""
}

# channel width of a facing pair of this macro
proc plan_channel {inst} {
  set routed 0
  set inputs 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[string match TIE* [plan_driver_master $net]]} continue
    incr routed
    if {[$iterm isInputSignal] && ![string match -nocase *clk* [[$iterm getMTerm] getName]]} {
      incr inputs
    }
  }
  set master [$inst getMaster]
  set buffer [[ord::get_db] findMaster $::env(HOLD_BUF_CELL)]
  set buffer_area [expr {[plan_um [$buffer getWidth]] * [plan_um [$buffer getHeight]]}]
  set routing [expr {2 * $routed / $::plan_tracks_per_um}]
  set buffers [expr {2 * $inputs * $::plan_hold_buffers * $buffer_area / ([plan_um [$master getHeight]] * $::plan_fill)}]
  expr {$routing + $buffers}
}

# facing pairs in a row from x, bottom at y; returns the x after the last pair
proc plan_pairs {macros x y channel} {
  foreach {west east} $macros {
    set width [plan_um [[$west getMaster] getWidth]]
    set x [plan_snap $x $::plan_x0 $::plan_site]
    dict set ::plan_macros [$west getName] [list $x $y MY]
    dict set ::plan_macros [$east getName] [list [plan_snap [expr {$x + $width + $channel}] $::plan_x0 $::plan_site] $y R0]
    set x [expr {$x + 2 * $width + $channel}]
  }
  return $x
}

proc plan_pair_width {macros channel} {
  set width [plan_um [[[lindex $macros 0] getMaster] getWidth]]
  expr {[llength $macros] / 2 * (2 * $width + $channel)}
}

proc plan_floorplan {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set x0 [plan_um [$core xMin]]
  set y0 [plan_um [$core yMin]]
  set x1 [plan_um [$core xMax]]
  set y1 [plan_um [$core yMax]]
  set site [[lindex [$block getRows] 0] getSite]
  set ::plan_x0 $x0
  set ::plan_site [plan_um [$site getWidth]]
  set ::plan_row [plan_um [$site getHeight]]
  set ::plan_macros {}

  set alignment [plan_macros fakeregfile_128x64 u_trim]
  set history [plan_macros fakeregfile_128x64 u_history]
  set bins [plan_macros fakeram7_256x32 u_correlator]
  set peers [plan_macros fakeram7_256x32 u_stats]
  foreach {name group} [list alignment $alignment history $history bins $bins peers $peers] {
    if {[llength $group] != 8} {
      error "floorplan: $name has [llength $group] macros, 8 expected"
    }
  }

  # south band: alignment buffer west, history east, two rows of two facing pairs each
  set regfile_channel [plan_channel [lindex $alignment 0]]
  set regfile_height [plan_rows [plan_um [[[lindex $alignment 0] getMaster] getHeight]]]
  set block_width [plan_pair_width [lrange $alignment 0 3] $regfile_channel]
  set west [expr {$x0 + $::plan_edge_margin}]
  set east [expr {$x1 - $::plan_edge_margin - $block_width}]
  for {set row 0} {$row < 2} {incr row} {
    set y [expr {$y0 + $row * $regfile_height}]
    plan_pairs [lrange $alignment [expr {4 * $row}] [expr {4 * $row + 3}]] $west $y $regfile_channel
    plan_pairs [lrange $history [expr {4 * $row}] [expr {4 * $row + 3}]] $east $y $regfile_channel
  }
  dict set ::plan_regions south_band [list $x0 $y0 $x1 [expr {$y0 + 2 * $regfile_height}]]
  dict set ::plan_regions south_gap [list [expr {$west + $block_width}] $y0 $east [expr {$y0 + 2 * $regfile_height}]]

  # statistics band: its cells at FILL across the core width, below the north edge
  set stats_area 0.0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [regexp {^u_(stats|regs|bridge)\.} [$inst getName]]} {
      set master [$inst getMaster]
      set stats_area [expr {$stats_area + [plan_um [$master getWidth]] * [plan_um [$master getHeight]]}]
    }
  }
  set stats_band [expr {max(10.0, $stats_area / (($x1 - $x0) * $::plan_fill))}]

  # north row: peer windows, bin tables, peer windows; bin tables below peer windows when one row does not fit
  set ram_channel [plan_channel [lindex $bins 0]]
  set ram_height [plan_rows [plan_um [[[lindex $bins 0] getMaster] getHeight]]]
  set room [expr {$x1 - $x0 - 2 * $::plan_north_margin}]
  set one_row [plan_pair_width [concat $bins $peers] $ram_channel]
  set top [expr {$y1 - [plan_rows $stats_band]}]
  if {$one_row <= $room} {
    set y [expr {$top - $ram_height}]
    set x [expr {($x0 + $x1 - $one_row) / 2}]
    set x [plan_pairs [lrange $peers 0 3] $x $y $ram_channel]
    set x [plan_pairs $bins $x $y $ram_channel]
    plan_pairs [lrange $peers 4 7] $x $y $ram_channel
    set bottom $y
  } else {
    set width [plan_pair_width $bins $ram_channel]
    set upper [expr {$top - $ram_height}]
    set bottom [expr {$upper - $ram_height}]
    plan_pairs $peers [expr {($x0 + $x1 - $width) / 2}] $upper $ram_channel
    plan_pairs $bins [expr {($x0 + $x1 - $width) / 2}] $bottom $ram_channel
  }
  dict set ::plan_regions north_band [list $x0 $bottom $x1 $y1]
  dict set ::plan_regions stats_band [list $x0 $top $x1 $y1]
  dict set ::plan_regions correlator [list $x0 [expr {$y0 + 2 * $regfile_height}] $x1 $bottom]

  puts [format "floorplan: channels %.2f um (128x64) and %.2f um (256x32), statistics band %.1f um" \
    $regfile_channel $ram_channel $stats_band]
}
