# Functional ECO on the routed and hold-repaired block of the release. The stage reads a copy of that
# database, takes in the resynthesized netlist of the patched RTL, places and routes only what changed, and
# repairs timing on the paths through it. Unchanged cells keep their places and their wires.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_base.odb 5_4_base.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/cells.tcl
if {[info exists ::env(ROUTE_LAYERS_TCL)]} {
  source $::env(ROUTE_LAYERS_TCL)
}
if {[info exists ::env(FASTROUTE_TCL)]} {
  source $::env(FASTROUTE_TCL)
}

set block [ord::get_db_block]
set margin_setup $::env(ECO_SETUP_MARGIN)
set margin_hold $::env(ECO_HOLD_MARGIN)

proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

proc signal_nets {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  return $nets
}

proc is_filler {inst} {
  expr {[[$inst getMaster] getName] in $::env(FILL_CELLS)}
}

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

# Cells that differ from a snapshot, and the nets on their pins or with other pins. Fillers are left out:
# they are handled with the placement.
proc changes_since {cells nets} {
  set block [ord::get_db_block]
  set changed [dict create]
  foreach inst [$block getInsts] {
    if {[is_filler $inst]} continue
    set name [$inst getName]
    if {![dict exists $cells $name] || [dict get $cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      dict set changed $name $inst
    }
  }
  set touched [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
      dict set touched $name $net
    }
  }
  dict for {name inst} $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  list $changed $touched
}

# Free sites are the fillers. Each changed cell goes to the nearest run of fillers in its own or a nearby row
# that is wide enough for it and its padding, and only the fillers under it give way. Every other cell is
# then locked while the placement is legalized.
proc padded_masters {} {
  set names [dict create]
  set file [open $::env(PLATFORM_DIR)/padded_cells.txt]
  foreach name [split [read $file] "\n"] {
    if {$name ne ""} {
      dict set names $name 1
    }
  }
  close $file
  return $names
}

proc place_changed {changed} {
  set block [ord::get_db_block]
  set padded [padded_masters]
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] $row
  }
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]

  set free [dict create]
  foreach inst [$block getInsts] {
    if {[is_filler $inst]} {
      set box [$inst getBBox]
      dict lappend free [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }

  set removed 0
  foreach name [lsort [dict keys $changed]] {
    set inst [dict get $changed $name]
    set master [$inst getMaster]
    set pad [expr {[dict exists $padded [$master getName]] ? $site_width : 0}]
    set need [expr {[$master getWidth] + 2 * $pad}]
    lassign [$inst getLocation] target_x target_y
    set best {}
    for {set reach 8} {$best eq "" && $reach <= 256} {set reach [expr {$reach * 2}]} {
      dict for {y fillers} $free {
        set dy [expr {abs($y - $target_y)}]
        if {$dy > $reach * $row_height} continue
        set runs {}
        foreach filler [lsort -integer -index 0 $fillers] {
          lassign $filler x0 x1
          if {[llength $runs] && [lindex $runs end 1] == $x0} {
            lset runs end 1 $x1
          } else {
            lappend runs [list $x0 $x1]
          }
        }
        foreach run $runs {
          lassign $run x0 x1
          if {$x1 - $x0 < $need} continue
          set x [expr {min(max($target_x - $pad, $x0), $x1 - $need)}]
          set x [expr {$x0 + (($x - $x0) / $site_width) * $site_width}]
          set cost [expr {abs($x + $pad - $target_x) + $dy}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $x $y]
          }
        }
      }
    }
    if {$best eq ""} {
      error "eco: no free sites for $name"
    }
    lassign $best cost x y
    set kept {}
    foreach filler [dict get $free $y] {
      lassign $filler x0 x1 other
      if {$x1 > $x && $x0 < $x + $need} {
        odb::dbInst_destroy $other
        incr removed
      } else {
        lappend kept $filler
      }
    }
    dict set free $y $kept
    $inst setOrient [[dict get $rows $y] getOrient]
    $inst setLocation [expr {$x + $pad}] $y
    $inst setPlacementStatus PLACED
  }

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
  puts "eco: $removed fillers gave way to [dict size $changed] changed cells"
  return $removed
}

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

proc write_list {path lines} {
  set file [open $path w]
  foreach line $lines {
    puts $file $line
  }
  close $file
}

set start_cells [cell_state]
set start_nets [signal_nets]
extract_routed 5_4_eco_start
report_slacks 5_4_eco_start

# The repair aims at the block's margins, or at the slack that the block had before the change where that
# is less: the routed hold repair leaves input port ends between 5 and 10 ps of hold, by design, and the
# change must not make the repair reopen ends that it did not touch.
set margin_setup [expr {min($margin_setup, 1e12 * [sta::worst_slack_scene [sta::find_corner slow] max])}]
set margin_hold [expr {min($margin_hold, 1e12 * [sta::worst_slack_scene [sta::find_corner fast] min])}]
puts [format "eco: repair margins %.1f ps of setup and %.1f ps of hold" $margin_setup $margin_hold]

# scan chains of the database, for the netlist that the change takes in
proc chain_source {net} {
  set inverted 0
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        if {$inverted} {
          error "eco: [$net getName] reaches [$bterm getName] through an odd number of inverters"
        }
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "eco: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      if {$inverted} {
        error "eco: [$net getName] reaches [$inst getName] through an odd number of inverters"
      }
      return [list register [$inst getName]]
    }
    if {[regexp {^(CK)?INV} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^(BUF|HB)} $master]} {
      error "eco: scan net [$net getName] is driven by $master [$inst getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  error "eco: no chain source within 32 buffers of [$net getName]"
}

# unused spares are no part of the netlist and stay as they are
source $::env(FLOW_DIR)/spares.tcl

set chains {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master] || [unused_spare $inst]} continue
  lassign [chain_source [[$inst findITerm SI] getNet]] kind source
  lappend chains "register [$inst getName] $master $kind $source"
}
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    lassign [chain_source [$bterm getNet]] kind source
    lappend chains "port [$bterm getName] $kind $source"
  }
}
write_list $::env(RESULTS_DIR)/5_4_eco_chains.txt $chains

set ::eco_netlist $::env(RESULTS_DIR)/5_4_eco_netlist.v
exec python3 $::env(FLOW_DIR)/eco_netlist.py $::env(ECO_SYNTH_NETLIST) \
  $::env(RESULTS_DIR)/5_4_eco_chains.txt $::eco_netlist >@ stdout

# the netlist change: registers, blocks and ports take the signals of the new netlist, cells that still
# serve stay, and gates that drive nothing are removed
source $::env(ECO_NETLIST_TCL)

lassign [changes_since $start_cells $start_nets] changed touched
set added {}
set removed {}
dict for {name inst} $changed {
  if {![dict exists $start_cells $name]} {
    lappend added "$name [[$inst getMaster] getName]"
  }
}
set now [cell_state]
dict for {name state} $start_cells {
  if {![dict exists $now $name]} {
    lappend removed "$name [lindex $state 0]"
  }
}
write_list $::env(REPORTS_DIR)/5_4_eco_added.txt [lsort $added]
write_list $::env(REPORTS_DIR)/5_4_eco_removed.txt [lsort $removed]
puts "eco: netlist change adds [llength $added] cells, removes [llength $removed], and touches [dict size $touched] nets"

set fillers_removed [place_changed $changed]
route_again $touched 5_route_drc.rpt
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
extract_routed 5_4_eco_routed
report_slacks 5_4_eco_routed

# Repair on the block's own routed margins. Hold repair keeps the setup margin, because at 625 ps some input
# ports cannot have both, and a round that changes nothing ends the repair.
for {set round 1} {$round <= $::env(ECO_REPAIR_ROUNDS)} {incr round} {
  set setup [expr {1e12 * [sta::worst_slack_scene [sta::find_corner slow] max]}]
  set hold [expr {1e12 * [sta::worst_slack_scene [sta::find_corner fast] min]}]
  puts [format "eco repair round %d: worst setup %.1f ps, worst hold %.1f ps" $round $setup $hold]
  if {$setup >= $margin_setup && $hold >= $margin_hold} break

  set before_cells [cell_state]
  set before_nets [signal_nets]
  set hold_args [expr {[info exists ::env(ECO_HOLD_ARGS)] ? $::env(ECO_HOLD_ARGS) : ""}]
  if {$setup < $margin_setup} {
    repair_timing -setup -setup_margin $margin_setup -verbose
  }
  if {$hold < $margin_hold} {
    repair_timing -hold -hold_margin $margin_hold -setup_margin $margin_setup {*}$hold_args -verbose
  }
  lassign [changes_since $before_cells $before_nets] changed touched
  puts "eco repair round $round: [dict size $changed] new, resized or moved cells on [dict size $touched] nets"
  if {![dict size $changed]} break
  incr fillers_removed [place_changed $changed]
  route_again $touched 5_route_drc.rpt
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  extract_routed 5_4_eco_round_$round
}

# the chains must be the release's, register by register
set chains_after {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master] || [unused_spare $inst]} continue
  lassign [chain_source [[$inst findITerm SI] getNet]] kind source
  lappend chains_after "register [$inst getName] $master $kind $source"
}
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    lassign [chain_source [$bterm getNet]] kind source
    lappend chains_after "port [$bterm getName] $kind $source"
  }
}
if {[lsort $chains_after] ne [lsort $chains]} {
  error "eco: the scan chains or scan flops differ from the release's"
}
puts "eco: [llength $chains] scan flops and outputs on the release's chains"

extract_routed 5_4_eco_after
report_slacks 5_4_eco_after
puts "eco: $fillers_removed fillers removed in all"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
close [open $::env(RESULTS_DIR)/5_4_eco.done w]
