# the outline follows the netlist until DIE_AREA and CORE_AREA in config.mk freeze it. Scan flops, port
# buffers, taps and the cells that timing-driven global placement adds (PLACE_GROWTH percent, as measured)
# are counted for the utilization that the outline gives.
source $::env(FLOW_DIR)/cells.tcl

if {[env_var_exists_and_non_empty DIE_AREA]} {
  return
}

set block [ord::get_db_block]
set db [ord::get_db]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set scan [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
    set scan_growth [expr {$scan_growth + [master_area $scan] - [master_area $master]}]
  }
}

set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set port_buffers [expr {[llength [$block getBTerms]] * [master_area $buffer]}]
set logic [expr {($cell_area + $scan_growth + $port_buffers) * (1 + $::env(PLACE_GROWTH) / 100.0)}]

# The compact outline is as wide as the north row of sixteen 256x32 macros and as tall as the die area
# ceiling allows, within DIE_ASPECT_LIMIT. Utilization then follows from the outline.
source $::env(FLOW_DIR)/floorplan_plan.tcl
set rams [concat [plan_macros fakeram7_256x32 u_correlator] [plan_macros fakeram7_256x32 u_stats]]
set width [expr {[plan_pair_width $rams [plan_channel [lindex $rams 0]]] + 2 * $::plan_north_margin}]
set width [expr {ceil($width / 0.054 / 2) * 2 * 0.054}]
set margin $::env(CORE_MARGIN)
set height [expr {$::env(DIE_AREA_LIMIT) / ($width + 2 * $margin) - 2 * $margin}]
set height [expr {min($height, $::env(DIE_ASPECT_LIMIT) * ($width + 2 * $margin) - 2 * $margin)}]

# taps every 25 um and at both ends of each row, as the platform places them
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set site_height 0.27
set taps [expr {($height / $site_height) * (ceil($width / 25.0) + 2)}]

# whole rows
set height [expr {floor($height / $site_height / 2) * 2 * $site_height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]

set utilization [expr {100.0 * ($logic + $macro_area + $taps * [master_area $tap]) / ($width * $height)}]
puts [format "outline: cells %.0f um2, scan %.0f, port buffers %.0f, taps %.0f, macros %.0f; core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $scan_growth $port_buffers [expr {$taps * [master_area $tap]}] $macro_area $width $height $utilization]
