# a chain never ends on a synchronizer's first stage (stage[0] of ila_sync), whose output must reach the
# second stage alone
source $::env(FLOW_DIR)/cells.tcl

set block [ord::get_db_block]

# the port registers stand at their pins before the first placement, so that the chains visit them there
source $::env(FLOW_DIR)/port_registers.tcl
place_port_registers

# the flow skips its first global placement when every pin is placed, and the chains need one
if {[all_pins_placed]} {
  global_placement -density [place_density_with_lb_addon]
}

proc clock_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$inst findITerm $input]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "" }
    set net [$iterm getNet]
  }
  return ""
}

proc first_stage {inst} {
  regexp {\.stage\\?\[0\\?\]} [$inst getName]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The clock branch that a register will hang from: its clock gate, or else the tap of the H-tree whose
# sixteenth of the core holds it (clock_tree.tcl takes the nearest tap, the centre of that sixteenth).
proc clock_branch {inst} {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver ne "NULL" && $driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] getName]
  }
  set core [[ord::get_db_block] getCoreArea]
  lassign [centre $inst] x y
  set column [expr {min(3, max(0, 4 * ($x - [$core xMin]) / ([$core xMax] - [$core xMin])))}]
  set row [expr {min(3, max(0, 4 * ($y - [$core yMin]) / ([$core yMax] - [$core yMin])))}]
  return "tap_${column}_$row"
}

# Up one half of a strip and down the other, so that a chain starts and ends at the south. Each half
# visits one clock branch after the other, in the order of their mean height, so that a link crosses
# from one branch's tree to another's only once a branch. Links inside a branch see the skew of its
# leaves only, and need far less hold repair.
proc half_order {entries direction} {
  set groups [dict create]
  foreach entry $entries {
    dict lappend groups [clock_branch [lindex $entry 0]] $entry
  }
  set keyed {}
  dict for {branch members} $groups {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 2]
    }
    lappend keyed [list [expr {double($sum) / [llength $members]}] $members]
  }
  set order {}
  foreach group [lsort -real -$direction -index 0 $keyed] {
    foreach member [lsort -integer -$direction -index 2 [lindex $group 1]] {
      lappend order [lindex $member 0]
    }
  }
  return $order
}

proc strip_order {flops} {
  set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[centre $inst] }]]
  set half [expr {[llength $by_x] / 2}]
  concat [half_order [lrange $by_x 0 [expr {$half - 1}]] increasing] [half_order [lrange $by_x $half end] decreasing]
}

# nearest neighbour from a point
proc nearest_order {flops x y} {
  set order {}
  set left [lmap inst $flops { list $inst {*}[centre $inst] }]
  while {[llength $left]} {
    set best 0
    set distance -1
    set index 0
    foreach entry $left {
      set d [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$distance < 0 || $d < $distance} { set distance $d; set best $index }
      incr index
    }
    lassign [lindex $left $best] inst x y
    lappend order $inst
    set left [lreplace $left $best $best]
  }
  return $order
}

proc chain_end_off_first_stage {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![first_stage [lindex $chain $index]]} {
      set last [lindex $chain $index]
      return [concat [lreplace $chain $index $index] [list $last]]
    }
  }
  error "scan: a chain holds only synchronizer first stages"
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
  }
  $iterm getNet
}

proc stitch {chain index} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {[$scan_in getNet] eq "NULL"} {
    $scan_in connect [odb::dbNet_create $block "scan_in\[$index\]"]
  }
  set previous [$scan_in getNet]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  # scan_out is tied low in the RTL
  set tied [$scan_out getNet]
  $scan_out disconnect
  foreach iterm [$tied getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]] && [llength [$tied getITerms]] == 1} {
      odb::dbInst_destroy [$iterm getInst]
      break
    }
  }
  if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} {
    odb::dbNet_destroy $tied
  }
  $scan_out connect $previous
}

set domains [dict create core_clk {} reg_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $root]} {
    error "scan: [$inst getName] is clocked by '$root'"
  }
  dict lappend domains $root $inst
}

set core_chains [expr {$::env(SCAN_CHAINS) - $::env(SCAN_CHAINS_REG_CLK)}]
set flops [lsort -integer -index 1 [lmap inst [dict get $domains core_clk] { list $inst {*}[centre $inst] }]]
set size [expr {int(ceil(double([llength $flops]) / $core_chains))}]
for {set index 0} {$index < $core_chains} {incr index} {
  set strip [lmap entry [lrange $flops [expr {$index * $size}] [expr {($index + 1) * $size - 1}]] { lindex $entry 0 }]
  set chain [chain_end_off_first_stage [strip_order $strip]]
  stitch $chain $index
  puts "scan: chain $index, core_clk, [llength $chain] flops"
}

# reg_clk chains from their scan_in pins
set flops [dict get $domains reg_clk]
set size [expr {int(ceil(double([llength $flops]) / $::env(SCAN_CHAINS_REG_CLK)))}]
for {set index $core_chains} {$index < $::env(SCAN_CHAINS)} {incr index} {
  set pin [lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0]
  set box [$pin getBBox]
  set group [lrange $flops [expr {($index - $core_chains) * $size}] [expr {($index - $core_chains + 1) * $size - 1}]]
  set chain [chain_end_off_first_stage [nearest_order $group [$box xMin] [$box yMin]]]
  stitch $chain $index
  puts "scan: chain $index, reg_clk, [llength $chain] flops"
}
