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

# Nets that the detailed router left with markers are routed again first, because the extraction refuses
# metal that touches another net. The markers seen so far lay at register file pins beside the macro's own
# supply pins, where the router's last rounds gave up.
set marked [dict create]
set drc [open $::env(REPORTS_DIR)/5_route_drc.rpt]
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
  global_route -start_incremental
  dict for {name net} $marked {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_marker_drc.rpt -droute_end_iter 64 -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
}

extract_routed 5_4_hold_before
report_slacks 5_4_hold_before
write_hold_classes $::env(REPORTS_DIR)/5_4_hold_before.txt fast $margin

# A round repairs, legalizes only what it changed, routes the touched nets again and extracts. The new
# buffers' own wires can take an end back under the margin (an input port fell from 10.0 to 5.2 ps in one
# round), so rounds repeat while an end is under the margin, up to HOLD_ECO_ROUNDS.
proc hold_round {round margin} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  remove_fillers
  set extra_args [expr {[info exists ::env(HOLD_ECO_ARGS)] ? $::env(HOLD_ECO_ARGS) : ""}]
  repair_timing -hold -hold_margin $margin {*}$extra_args -verbose

  # new, resized and moved cells, and the nets on their pins
  set changed [dict create]
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    dict set changed $name $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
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

  global_route -start_incremental
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 -verbose 1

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

extract_routed 5_4_hold_after
report_slacks 5_4_hold_after
write_hold_classes $::env(REPORTS_DIR)/5_4_hold_after.txt fast $margin
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
close [open $::env(RESULTS_DIR)/5_4_hold_eco.done w]
