# Every data port's register stands beside its pin (section Port registers of the specification). The
# registers are found from the pins: the first register reached through buffers and at most one gate
# from an input, and the register that drives an output through buffers alone. They are placed on free
# sites next to the pin and held FIRM for global placement; release_port_registers hands them back to
# the legalizer.

set ::port_register_reach 12.0
set ::port_register_excluded {^(core_clk|reg_clk|core_rst_n|reg_rst_n|scan_\w+)(\[\d+\])?$}

proc port_is_buffer {master} {
  regexp {^(BUF|HB|INV|CKINV)} [$master getName]
}

proc port_is_register {master} {
  regexp {^(DFF|SDF)} [$master getName]
}

# registers behind one input pin, with the gates passed on the way
proc input_registers {bterm} {
  set found {}
  set front [list [list [$bterm getNet] 0]]
  while {[llength $front]} {
    set next {}
    foreach entry $front {
      lassign $entry net gates
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[port_is_register $master]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            lappend found $inst
          }
          continue
        }
        set passed [expr {$gates + ![port_is_buffer $master]}]
        if {$passed > 1} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] $passed]
          }
        }
      }
    }
    set front $next
  }
  lsort -unique $found
}

# the register that drives one output pin through buffers
proc output_register {bterm} {
  set net [$bterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[port_is_register [$inst getMaster]]} {
      return $inst
    }
    if {![port_is_buffer [$inst getMaster]]} {
      return ""
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net $input
  }
  return ""
}

# pairs of pin and register, one pair a register
proc port_register_pairs {} {
  set pairs {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[regexp $::port_register_excluded [$bterm getName]]} continue
    if {[$bterm getIoType] eq "INPUT"} {
      set registers [input_registers $bterm]
    } else {
      set registers [output_register $bterm]
    }
    if {![llength $registers]} {
      error "port registers: no register found for [$bterm getName]"
    }
    foreach inst $registers {
      lappend pairs [list $bterm $inst]
    }
  }
  return $pairs
}

proc port_pin_centre {bterm} {
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the core edge nearest to a pin
proc pin_edge {bterm} {
  set core [[ord::get_db_block] getCoreArea]
  lassign [port_pin_centre $bterm] x y
  set distances [list \
    west [expr {$x - [$core xMin]}] east [expr {[$core xMax] - $x}] \
    south [expr {$y - [$core yMin]}] north [expr {[$core yMax] - $y}]]
  set best ""
  foreach {edge distance} $distances {
    if {$best eq "" || $distance < $best_distance} {
      set best $edge
      set best_distance $distance
    }
  }
  return $best
}

# Sites taken by macros with their halo, by the tap cells and by registers already placed, kept as
# intervals of site indices on each row.
proc port_occupied {} {
  set block [ord::get_db_block]
  set rows [$block getRows]
  set site_width [[[lindex $rows 0] getSite] getWidth]
  set halo [ord::microns_to_dbu 1.0]
  set ::port_rows {}
  foreach row $rows {
    set box [$row getBBox]
    lappend ::port_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
  }
  set ::port_rows [lsort -integer -index 1 $::port_rows]
  set ::port_rows_at [dict create]
  set index 0
  foreach row $::port_rows {
    dict lappend ::port_rows_at [lindex $row 1] $index
    incr index
  }
  set ::port_height [expr {[lindex [lindex $::port_rows 0] 3] - [lindex [lindex $::port_rows 0] 1]}]
  set ::port_site $site_width
  set ::port_taken [dict create]
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set box [$inst getBBox]
      port_take [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] \
        [expr {[$box yMax] + $halo}]
    } elseif {$status in {FIRM FIXED LOCKED COVER} && ![port_is_register $master]} {
      set box [$inst getBBox]
      port_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}

proc port_take {x0 y0 x1 y1} {
  set base [lindex [lindex $::port_rows 0] 1]
  for {set y [expr {$base + max(0, ($y0 - $base) / $::port_height - 1) * $::port_height}]} {$y < $y1} {incr y $::port_height} {
    if {![dict exists $::port_rows_at $y]} continue
    foreach index [dict get $::port_rows_at $y] {
      lassign [lindex $::port_rows $index] rx0 ry0 rx1 ry1
      if {$ry1 > $y0 && $ry0 < $y1} {
        dict lappend ::port_taken $index [list $x0 $x1]
      }
    }
  }
}

proc port_free {index x0 x1} {
  lassign [lindex $::port_rows $index] rx0 ry0 rx1 ry1
  if {$x0 < $rx0 || $x1 > $rx1} {
    return 0
  }
  if {[dict exists $::port_taken $index]} {
    foreach span [dict get $::port_taken $index] {
      lassign $span a b
      if {$x0 < $b && $a < $x1} {
        return 0
      }
    }
  }
  return 1
}

# the free spot nearest to a pin, rows taken in order of their distance from it and sites outwards from it
proc port_spot {bterm inst} {
  set pad $::port_site
  set width [expr {[[$inst getMaster] getWidth] + 2 * $pad}]
  lassign [port_pin_centre $bterm] px py
  set reach [ord::microns_to_dbu $::port_register_reach]
  set rows {}
  set index 0
  foreach row $::port_rows {
    lassign $row rx0 ry0 rx1 ry1
    lappend rows [list [expr {abs(($ry0 + $ry1) / 2 - $py)}] $index]
    incr index
  }
  set best ""
  foreach entry [lsort -integer -index 0 $rows] {
    lassign $entry dy index
    if {$dy > $reach || ($best ne "" && $dy >= [lindex $best 0])} break
    lassign [lindex $::port_rows $index] rx0 ry0 rx1 ry1
    set start [expr {$rx0 + max(0, ($px - $rx0 - $width / 2) / $::port_site) * $::port_site}]
    for {set step 0} {$dy + $step * $::port_site <= $reach} {incr step} {
      if {$best ne "" && $dy + $step * $::port_site >= [lindex $best 0]} break
      foreach x [list [expr {$start + $step * $::port_site}] [expr {$start - $step * $::port_site}]] {
        set distance [expr {$dy + abs($x + $width / 2 - $px)}]
        if {$best ne "" && $distance >= [lindex $best 0]} continue
        if {[port_free $index $x [expr {$x + $width}]]} {
          set best [list $distance $index $x]
        }
      }
    }
  }
  if {$best eq ""} {
    error "port registers: no free site within $::port_register_reach um of [$bterm getName]"
  }
  lassign $best distance index x
  dict lappend ::port_taken $index [list $x [expr {$x + $width}]]
  lassign [lindex $::port_rows $index] rx0 ry0 rx1 ry1 orient
  list [expr {$x + $pad}] $ry0 $distance $orient
}

proc place_port_registers {} {
  port_occupied
  set pairs [port_register_pairs]
  # nearest pins first along each edge, so that a register never takes the spot of a closer one
  set order {}
  foreach pair $pairs {
    lassign $pair bterm inst
    lassign [port_pin_centre $bterm] px py
    set along [expr {[pin_edge $bterm] in {west east} ? $py : $px}]
    lappend order [list [pin_edge $bterm] $along $bterm $inst]
  }
  set worst 0.0
  set count 0
  foreach entry [lsort -index 1 -real [lsort -index 0 $order]] {
    lassign $entry edge along bterm inst
    lassign [port_spot $bterm $inst] x y distance orient
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    $inst setOrient $orient
    $inst setPlacementStatus FIRM
    set worst [expr {max($worst, [ord::dbu_to_microns $distance])}]
    incr count
  }
  puts [format "port registers: %d placed at their pins, farthest %.2f um" $count $worst]
}

proc release_port_registers {} {
  set count 0
  foreach pair [port_register_pairs] {
    set inst [lindex $pair 1]
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
      incr count
    }
  }
  puts "port registers: $count released to the legalizer"
}

# Timing repair may move a register along its fan-out; one that left its reach goes back beside its pin
# before the next legalization.
proc reseat_port_registers {} {
  port_occupied
  set count 0
  foreach pair [port_register_pairs] {
    lassign $pair bterm inst
    lassign [port_pin_centre $bterm] px py
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $px) + abs(([$box yMin] + [$box yMax]) / 2 - $py)}]
    if {$distance <= [ord::microns_to_dbu $::port_register_reach]} continue
    lassign [port_spot $bterm $inst] x y spot orient
    $inst setLocation $x $y
    $inst setOrient $orient
    puts [format "port registers: %s put back from %.1f um to %.1f um of %s" [$inst getName] \
      [ord::dbu_to_microns $distance] [ord::dbu_to_microns $spot] [$bterm getName]]
    incr count
  }
  puts "port registers: $count put back"
}
