set out $::env(VIEWS_DIR)

read_db $::env(VIEWS_DATABASE)

# netlist without fill, taps and decaps
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/ventnor_ila.v

# abstract
# every fourth M6 and M7 track carries an obstruction that kept the block's router off it; the chip routes
# there, so those obstructions are taken out and the abstract blocks M6 and M7 only between the reserved
# tracks, each kept free by the layer's spacing on both sides
set block [ord::get_db_block]
set die [$block getDieArea]
set open [dict create M6 {} M7 {}]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  set name [$layer getName]
  if {$name ni {M6 M7}} continue
  set spacing [$layer getSpacing]
  if {$name eq "M6" && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
    dict lappend open M6 [list [expr {[$box yMin] - $spacing}] [expr {[$box yMax] + $spacing}]]
  } elseif {$name eq "M7" && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    dict lappend open M7 [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}]]
  } else {
    continue
  }
  odb::dbObstruction_destroy $obstruction
}
puts "views: [llength [dict get $open M6]] M6 and [llength [dict get $open M7]] M7 reserved tracks left open"

write_abstract_lef -bloat_occupied_layers $::env(VIEWS_WORK)/ventnor_ila_occupied.lef
set file [open $::env(VIEWS_WORK)/ventnor_ila_occupied.lef]
set lef [read $file]
close $file

proc microns {value} {
  format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc strip {name low high} {
  set die [[ord::get_db_block] getDieArea]
  if {$name eq "M6"} {
    return "     RECT  0 [microns $low] [microns [$die xMax]] [microns $high] ;\n"
  }
  return "     RECT  [microns $low] 0 [microns $high] [microns [$die yMax]] ;\n"
}

# The strips between the reserved tracks are wider than the layer's wide-metal threshold, so a router would
# keep the wide spacing from them and lose the reserved tracks. Every wire of the block on M6 and M7 has
# the minimum width, which DESIGNRULEWIDTH states.
foreach name {M6 M7} {
  set layer [[[ord::get_db] getTech] findLayer $name]
  set across [expr {$name eq "M6" ? [$die yMax] : [$die xMax]}]
  set from 0
  set rects "    LAYER $name DESIGNRULEWIDTH [microns [$layer getWidth]] ;\n"
  foreach band [lsort -integer -index 0 [dict get $open $name]] {
    lassign $band low high
    if {$low > $from} {
      append rects [strip $name $from $low]
    }
    set from [expr {max($from, $high)}]
  }
  if {$from < $across} {
    append rects [strip $name $from $across]
  }
  if {[regsub "    LAYER $name ;\n     RECT  \[^\n\]*\n" $lef $rects lef] != 1} {
    error "views: no single $name obstruction in the abstract"
  }
}

set file [open $out/ventnor_ila.lef w]
puts -nonewline $file $lef
close $file
