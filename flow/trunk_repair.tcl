# Clock trunk wires below M6 that stray more than 1 um from a pin of their net are routed again, with
# M4 and M5 blocked where they went. The router sometimes changes M6 tracks through M5 where an M7 strap
# takes the way up, and the product rules count such a jog.
source $::env(FLOW_DIR)/product_rules.tcl

proc trunk_detours {} {
  set block [ord::get_db_block]
  set reach [expr {[$block getDbUnitsPerMicron] * 1}]
  set low {M1 M2 M3 M4 M5}
  set detours {}
  foreach net [clock_trunk_nets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend pins [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        lappend pins [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
          [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
      }
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} continue
      set layer [[$shape getTechLayer] getName]
      if {$layer ni $low} continue
      set near 0
      foreach pin $pins {
        lassign $pin x0 y0 x1 y1
        if {[$shape xMin] >= $x0 && [$shape yMin] >= $y0 && [$shape xMax] <= $x1 && [$shape yMax] <= $y1} {
          set near 1
          break
        }
      }
      if {!$near} {
        dict lappend detours $net [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $detours
}

# the incremental global route needs the stage's layer settings again
if {[info exists ::env(FASTROUTE_TCL)]} {
  source $::env(FASTROUTE_TCL)
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set margin [expr {[$block getDbUnitsPerMicron] / 10}]
for {set round 1} {$round <= 3} {incr round} {
  set detours [trunk_detours]
  puts "clock trunks: [dict size $detours] nets with wires below M6 away from their pins"
  if {![dict size $detours]} break

  set blockages {}
  global_route -start_incremental
  dict for {net shapes} $detours {
    foreach entry $shapes {
      lassign $entry layer x0 y0 x1 y1
      foreach name {M4 M5} {
        lappend blockages [odb::dbObstruction_create $block [$tech findLayer $name] \
          [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
      }
    }
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
}
