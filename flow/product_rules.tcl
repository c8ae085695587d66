# one site of padding on each side of every cell with five or more signal pins; the kit copy lists them
proc pad_wide_cells {} {
  set db [ord::get_db]
  set names {}
  set file [open $::env(PLATFORM_DIR)/padded_cells.txt]
  foreach name [split [read $file] "\n"] {
    if {$name ne "" && [$db findMaster $name] ne "NULL"} {
      lappend names $name
    }
  }
  close $file
  set_placement_padding -masters $names -left 1 -right 1
}

# every fourth M6 and M7 track is missing from the kit copy's patterns; each gets an obstruction across
# the die, so that no wire or via of the block lands on it
proc block_reserved_tracks {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  set count 0
  foreach name {M6 M7} {
    set layer [$tech findLayer $name]
    set grid [$block findTrackGrid $layer]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set origins {}
    if {$horizontal} {
      for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
        lassign [$grid getGridPatternY $i] origin lines step
        lappend origins $origin
      }
      set low [$die yMin]
      set high [$die yMax]
    } else {
      for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
        lassign [$grid getGridPatternX $i] origin lines step
        lappend origins $origin
      }
      set low [$die xMin]
      set high [$die xMax]
    }
    set origins [lsort -integer $origins]
    set pitch [expr {[lindex $origins 1] - [lindex $origins 0]}]
    set half [expr {[$layer getWidth] / 2}]
    for {set track [lindex $origins 0]} {$track + $half <= $high} {incr track $pitch} {
      set kept 0
      foreach origin $origins {
        if {($track - $origin) % $step == 0} { set kept 1 }
      }
      if {$kept} continue
      if {$horizontal} {
        odb::dbObstruction_create $block $layer [$die xMin] [expr {$track - $half}] [$die xMax] [expr {$track + $half}]
      } else {
        odb::dbObstruction_create $block $layer [expr {$track - $half}] [$die yMin] [expr {$track + $half}] [$die yMax]
      }
      incr count
    }
  }
  puts "product rules: $count reserved M6 and M7 tracks blocked"
}

# clock nets from the root down to the buffers that drive registers and macros: every net of a clock
# network that drives a buffer, an inverter or a clock gate's clock pin
proc clock_trunk_nets {} {
  set block [ord::get_db_block]
  set trunk {}
  foreach port {core_clk reg_clk} {
    set queue [list [[$block findBTerm $port] getNet]]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      set next {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend next [[$inst findITerm GCLK] getNet]
        }
      }
      if {[llength $next]} {
        lappend trunk $net
        lappend queue {*}$next
      }
    }
  }
  return $trunk
}
