source $::env(FLOW_DIR)/floorplan_plan.tcl
plan_floorplan

set die_x1 [plan_um [[[ord::get_db_block] getDieArea] xMax]]

# track origin and step of a layer, across its routing direction
proc pin_track {name} {
  set layer [[[ord::get_db] getTech] findLayer $name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  list [plan_um $origin] [plan_um $step]
}

# pins spread evenly along one edge between two coordinates, in the order given, on the layer's tracks
proc place_edge_pins {names edge from to} {
  set layer [expr {$edge in {west east} ? "M4" : "M5"}]
  lassign [pin_track $layer] origin step
  set die [[ord::get_db_block] getDieArea]
  set count [llength $names]
  set pitch [expr {max($step * 2, min($step * $::plan_pin_pitch_tracks, ($to - $from) / max($count, 1)))}]
  set pitch [expr {floor($pitch / $step) * $step}]
  set start [plan_snap [expr {($from + $to - $pitch * ($count - 1)) / 2}] $origin $step]
  set length 0.192
  set index 0
  foreach name $names {
    set along [expr {$start + $index * $pitch}]
    switch $edge {
      west { set location [list 0 $along]; set size [list $length 0.024] }
      east { set location [list [plan_um [$die xMax]] $along]; set size [list $length 0.024] }
      south { set location [list $along 0]; set size [list 0.024 $length] }
      north { set location [list $along [plan_um [$die yMax]]]; set size [list 0.024 $length] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc port_names {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend found [list [plan_natural_key [$bterm getName]] [$bterm getName]]
    }
  }
  lmap pair [lsort -index 0 $found] { lindex $pair 1 }
}

# west: samples and strobe, across the south band
lassign [dict get $::plan_regions south_band] band_x0 band_y0 band_x1 band_y1
place_edge_pins [concat [port_names in_data*] in_update] west $band_y0 $band_y1

# east: trimmed samples, across the south band
place_edge_pins [port_names out_data*] east $band_y0 $band_y1

# south: observation around core_clk at the middle, scan at the sides of the gap between the macro blocks
lassign [dict get $::plan_regions south_gap] gap_x0 gap_y0 gap_x1 gap_y1
set middle [expr {$die_x1 / 2}]
set observation [concat [port_names obs_data*] obs_valid]
set half [expr {[llength $observation] / 2}]
set south [concat scan_en scan_mode [port_names scan_in*] [lrange $observation 0 [expr {$half - 1}]] core_clk \
  core_rst_n [lrange $observation $half end] [port_names scan_out*]]
set reach [expr {min($middle - $gap_x0, $gap_x1 - $middle)}]
place_edge_pins $south south [expr {$middle - $reach}] [expr {$middle + $reach}]

# north: receive link over the west peer windows, register port in the middle, transmit link over the east
set receive [concat [port_names peer_rx_data*] peer_rx_valid peer_rx_last peer_rx_ready]
set transmit [concat [port_names peer_tx_data*] peer_tx_valid peer_tx_last peer_tx_ready]
set registers [concat reg_clk reg_rst_n reg_req reg_we [port_names reg_addr*] [port_names reg_wdata*] reg_ack [port_names reg_rdata*]]
place_edge_pins $receive north 0 [expr {$die_x1 / 3}]
place_edge_pins $registers north [expr {$die_x1 / 3}] [expr {2 * $die_x1 / 3}]
place_edge_pins $transmit north [expr {2 * $die_x1 / 3}] $die_x1
