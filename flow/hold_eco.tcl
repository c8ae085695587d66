# Hold repair on the routed and filled block, from its own extracted parasitics at the fast corner. The
# flow constraints leave scan_en and scan_mode free, so the repair sees the paths of both modes. Only new
# and resized cells move, and only their nets are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/cells.tcl
source $::env(FLOW_DIR)/hold_classes.tcl
if {[info exists ::env(ROUTE_LAYERS_TCL)]} {
  source $::env(ROUTE_LAYERS_TCL)
}
if {[info exists ::env(FASTROUTE_TCL)]} {
  source $::env(FASTROUTE_TCL)
}

set block [ord::get_db_block]
set margin $::env(HOLD_ECO_MARGIN)

proc extract_routed {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
}

proc report_slacks {stage} {
  set report [open $::env(REPORTS_DIR)/${stage}_slack.txt w]
  foreach {corner side} {slow max fast min} {
    puts $report [format "%s %s worst %.1f" $corner [expr {$side eq "max" ? "setup" : "hold"}] \
      [expr {1e12 * [sta::worst_slack_scene [sta::find_corner $corner] $side]}]]
  }
  close $report
  puts [exec cat $::env(REPORTS_DIR)/${stage}_slack.txt]
}

# the given nets lose their wires and are routed again, globally and in detail
proc route_again {nets report} {
  global_route -start_incremental
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/$report -droute_end_iter 64 -verbose 1
}

# Nets that the detailed router left with markers are routed again first, because the extraction refuses
# metal that touches another net. The markers seen so far lay at register file pins beside the macro's own
# supply pins, where the router's last rounds gave up.
# The rounds below write 5_route_drc.rpt again, so the router's own report is kept aside for a later run
# of this stage on the same routed block.
set routed_drc $::env(REPORTS_DIR)/5_2_route_drc.rpt
if {![file exists $routed_drc] || [file mtime $routed_drc] < [file mtime $::env(RESULTS_DIR)/5_3_fillcell.odb]} {
  file copy -force $::env(REPORTS_DIR)/5_route_drc.rpt $routed_drc
}
set marked [dict create]
set drc [open $routed_drc]
foreach {match name} [regexp -all -inline {net:(\S+)} [read $drc]] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set marked $name $net
  }
}
close $drc
puts "router markers: [dict size $marked] signal nets routed again"
if {[dict size $marked]} {
  remove_fillers
  route_again $marked 5_4_marker_drc.rpt
  filler_placement $::env(FILL_CELLS)
  global_connect
}

extract_routed 5_4_hold_before

# The constraints took their budgets' reference pin at the clock tree, where routing has since moved it
# from the register mean (3.0 ps at the fast corner in release 2.3), so they are read again on the routed
# parasitics. The clock trims below then see the arrivals that the finished block reports.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

source $::env(FLOW_DIR)/routed_skew.tcl
routed_skew_trim "before the rounds"
source $::env(FLOW_DIR)/port_register_trim.tcl

set ::port_reference_pins [dict create]
foreach clock {core_clk reg_clk} {
  dict set ::port_reference_pins $clock [lindex [at_mean_arrival $clock] end]
}

# threshold voltages recovered ahead of the hold repair, which then mends any end that the swaps took under
# its margin through the changed pin loads
source $::env(FLOW_DIR)/vt_recovery.tcl

report_slacks 5_4_hold_before
write_hold_classes $::env(REPORTS_DIR)/5_4_hold_before.txt fast $margin

# A round repairs, legalizes only what it changed, routes the touched nets again and extracts. The new
# buffers' own wires can take an end back under the margin (an input port fell from 10.0 to 5.2 ps in one
# round), so rounds repeat while an end is under the margin, up to HOLD_ECO_ROUNDS.
proc hold_round {round margin {repair ""}} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  remove_fillers
  set extra_args [expr {[info exists ::env(HOLD_ECO_ARGS)] ? $::env(HOLD_ECO_ARGS) : ""}]
  if {$repair eq ""} {
    repair_timing -hold -hold_margin $margin -setup_margin $::env(HOLD_ECO_SETUP_MARGIN) {*}$extra_args -verbose
  } else {
    {*}$repair
  }

  # New, resized and moved cells, and the nets on their pins. A cell that only changed flavor keeps its
  # footprint and pins, so its clock net keeps its wires: routing a leaf net again after a flop's swap moved
  # its registers by up to 5.7 ps and undid the routed skew trim.
  set changed [dict create]
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    dict set changed $name $inst
    set in_place 0
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master_name x y
      set old_master [[ord::get_db] findMaster $master_name]
      set in_place [expr {[list $x $y] eq [$inst getLocation] && [$old_master getWidth] == [[$inst getMaster] getWidth]}]
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {$in_place && [$net getSigType] eq "CLOCK"} continue
      dict set touched [$net getName] $net
    }
  }
  puts "hold repair round $round: [dict size $changed] new, resized or moved cells on [dict size $touched] nets"

  # only those cells are legalized
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement

  route_again $touched 5_route_drc.rpt

  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  return [dict size $changed]
}

set rounds $::env(HOLD_ECO_ROUNDS)
for {set round 1} {$round <= $rounds} {incr round} {
  if {![hold_round $round $margin]} break
  extract_routed 5_4_hold_round_$round
  set worst [expr {1e12 * [sta::worst_slack_scene [sta::find_corner fast] min]}]
  puts [format "hold repair round %d: worst hold %.1f ps at the fast corner" $round $worst]
  if {$worst >= $margin} break
}

# internal ends that the hold rounds took under the setup margin
source $::env(FLOW_DIR)/setup_flavor.tcl

# input ports that the rounds left under the port margin in hold or setup; the port step's script comes
# from the make files (PORT_WINDOW_TCL), with the tool files
source $::env(PORT_WINDOW_TCL)
set port_report $::env(REPORTS_DIR)/5_4_port_window.txt
close [open $port_report w]

# Each port round is followed by a check of every port that it changed, read as the step reads them on the
# parasitics extracted after the round, so that no change stands unchecked. A port that the check finds
# under the margin goes into the next round; after the last round it stays in the report as short.
proc port_check {ports margin report} {
  port_reference_offsets
  set short {}
  set file [open $report a]
  foreach port $ports {
    set slacks [port_window_slacks $port]
    if {$slacks eq ""} {
      error "port check: no timed path from $port"
    }
    lassign $slacks hold setup
    set verdict [expr {min($hold, $setup) < $margin ? "short" : "kept"}]
    puts $file [format "check %s hold %.1f setup %.1f %s" $port $hold $setup $verdict]
    if {$verdict eq "short"} {
      lappend short $port
    }
  }
  close $file
  return $short
}

proc port_rounds {name margin report} {
  for {set round 1} {$round <= $::env(PORT_WINDOW_ROUNDS)} {incr round} {
    set file [open $report a]
    puts $file "pass ${name}_$round"
    close $file
    set ::port_window_changed {}
    set changed [hold_round ${name}_$round $margin [list port_window_pass $::env(PORT_WINDOW_MARGIN) $report]]
    if {!$changed} break
    extract_routed 5_4_${name}_round_$round
    set short [port_check $::port_window_changed $::env(PORT_WINDOW_MARGIN) $report]
    puts "port round ${name}_$round: [llength $::port_window_changed] ports changed, [llength $short] short after it"
    if {![llength $short]} break
  }
}
port_rounds port $margin $port_report

# Drivers over the slew limit get a stronger cell, and a hold round then mends the ends that the stronger
# cells took under the margin. In one layout the hold buffers on the write data that two bin-table macros
# share (one driver, a pin on each macro) read up to 0.44 ns against the 0.32 ns limit.
for {set round 1} {$round <= 2} {incr round} {
  if {![hold_round slew_$round $margin repair_design]} break
  extract_routed 5_4_slew_round_$round
  if {[hold_round slew_hold_$round $margin]} {
    extract_routed 5_4_slew_hold_$round
  }
}

# the slew rounds resize and add cells on port paths too, so the ports are read once more
port_rounds port_final $margin $port_report

# The rounds route nets again around their changes, clock nets among them, which moved a tap's registers
# by up to 5.7 ps, so the skew is read once more. A trim here changes every arrival, and a hold round and
# the port rounds follow it.
if {[routed_skew_trim "after the rounds"]} {
  if {[hold_round skew_hold $margin]} {
    extract_routed 5_4_skew_hold
  }
  port_rounds port_skew $margin $port_report
}

# The port, slew and skew rounds move arrivals and resize cells after the first flavor rounds, which left an
# internal end of the pass control into the bin writer at +36.9 ps in one layout, so the rounds run again.
setup_flavor_rounds

extract_routed 5_4_hold_after
report_slacks 5_4_hold_after
routed_skew_report "at the end of the stage"
write_hold_classes $::env(REPORTS_DIR)/5_4_hold_after.txt fast $margin
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
close [open $::env(RESULTS_DIR)/5_4_hold_eco.done w]
