# Internal ends under SETUP_FLAVOR_MARGIN of setup at the slow corner, after the hold rounds, take the cells
# of their worst path in SLVT. The hold rounds place delay cells for the 50 ps of hold at the macro inputs,
# and one placed after a net that a setup path shares cost that path 97 ps (an RVT HB1xp67 on a bin table
# address, +37.4 ps left). A swapped cell whose pins then read under the hold margin goes back. Flavors
# share a footprint, so nothing moves and no net is routed again. Port ends are the port step's.

proc setup_flavor_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set inst [get_property [get_property $point pin] instance]
    if {$inst eq ""} continue
    set odb_inst [[ord::get_db_block] findInst [get_full_name $inst]]
    if {$odb_inst eq "NULL" || [$odb_inst isDoNotTouch] || [[$odb_inst getMaster] isBlock]} continue
    if {[info exists ::port_register_flops] && [lsearch -exact $::port_register_flops $odb_inst] >= 0} continue
    if {![regexp {^(.+)_ASAP7_75t_(R|L)$} [[$odb_inst getMaster] getName] -> base]} continue
    set slvt [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$slvt eq "NULL" || [string match ICG* $base]} continue
    if {[lsearch -exact -index 0 $cells $odb_inst] < 0} {
      lappend cells [list $odb_inst [$odb_inst getMaster] $slvt]
    }
  }
  return $cells
}

proc setup_flavor_internal {path} {
  set start [get_property [get_property $path startpoint] full_name]
  set end [get_property [get_property $path endpoint] full_name]
  expr {[llength [get_ports -quiet $start]] == 0 && [llength [get_ports -quiet $end]] == 0}
}

proc setup_flavor_round {margin hold_margin} {
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $margin]
  set swapped {}
  set ends 0
  foreach path $paths {
    if {![setup_flavor_internal $path]} continue
    incr ends
    foreach cell [setup_flavor_cells $path] {
      lassign $cell inst master slvt
      $inst swapMaster $slvt
      lappend swapped $cell
    }
  }
  set restored 0
  foreach cell $swapped {
    lassign $cell inst master slvt
    if {[worst_pin_slack $inst min] < $hold_margin} {
      $inst swapMaster $master
      incr restored
    }
  }
  puts [format "setup flavor: %d internal ends under %g ps, %d cells to SLVT, %d of them back for hold" \
    $ends $margin [llength $swapped] $restored]
  expr {[llength $swapped] - $restored}
}

proc setup_flavor_rounds {} {
  for {set round 1} {$round <= 3} {incr round} {
    if {![setup_flavor_round $::env(SETUP_FLAVOR_MARGIN) $::env(HOLD_ECO_MARGIN)]} break
  }
}

setup_flavor_rounds
