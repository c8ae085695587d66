set block [ord::get_db_block]

# pdngen inserts no cut between M5 and an M6 strap of minimum width (PDN-0110), so each crossing gets the
# technology's single-cut VIA56 here
set via [[[ord::get_db] getTech] findVia VIA56]
set added 0
foreach name {VDD VSS} {
  set swire [lindex [[$block findNet $name] getSWires] 0]
  set verticals {}
  set horizontals {}
  foreach box [$swire getWires] {
    if {[$box isVia]} continue
    switch [[$box getTechLayer] getName] {
      M5 { lappend verticals [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
      M6 { lappend horizontals [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
  }
  foreach strap $horizontals {
    lassign $strap hx0 hy0 hx1 hy1
    foreach column $verticals {
      lassign $column vx0 vy0 vx1 vy1
      if {$vx1 <= $hx0 || $vx0 >= $hx1 || $vy1 <= $hy0 || $vy0 >= $hy1} continue
      odb::dbSBox_create $swire $via [expr {($vx0 + $vx1) / 2}] [expr {($hy0 + $hy1) / 2}] STRIPE
      incr added
    }
  }
}
puts "power grid: $added M5 to M6 cuts"

source $::env(FLOW_DIR)/product_rules.tcl
block_reserved_tracks
