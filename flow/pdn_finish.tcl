set block [ord::get_db_block]

# pdngen inserts no cut between M5 and an M6 strap of minimum width (PDN-0110), so each crossing gets the
# technology's single-cut VIA56 here. A crossing at the trimmed end of an M5 strap gets none, because the
# via's M5 landing would stick out of the strap there and break the layer's rectangle rule.
set via [[[ord::get_db] getTech] findVia VIA56]
foreach box [$via getBoxes] {
  if {[[$box getTechLayer] getName] eq "M5"} {
    set landing [expr {([$box yMax] - [$box yMin]) / 2}]
  }
}
set added 0
foreach name {VDD VSS} {
  set verticals {}
  set horizontals {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      switch [[$box getTechLayer] getName] {
        M5 { lappend verticals [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        M6 { lappend horizontals [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
      }
    }
  }
  set swire [lindex [[$block findNet $name] getSWires] 0]
  foreach strap $horizontals {
    lassign $strap hx0 hy0 hx1 hy1
    foreach column $verticals {
      lassign $column vx0 vy0 vx1 vy1
      if {$vx1 <= $hx0 || $vx0 >= $hx1 || $vy1 <= $hy0 || $vy0 >= $hy1} continue
      set y [expr {($hy0 + $hy1) / 2}]
      if {$y - $landing < $vy0 || $y + $landing > $vy1} continue
      odb::dbSBox_create $swire $via [expr {($vx0 + $vx1) / 2}] $y STRIPE
      incr added
    }
  }
}
puts "power grid: $added M5 to M6 cuts"

source $::env(FLOW_DIR)/product_rules.tcl
block_reserved_tracks
