# a chain never ends on a synchronizer's first stage (stage[0] of ila_sync), whose output must reach the
# second stage alone
source $::env(FLOW_DIR)/cells.tcl

set block [ord::get_db_block]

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

# up one half of a strip and down the other, so that a chain starts and ends at the south
proc strip_order {flops} {
  set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[centre $inst] }]]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -integer -increasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  lmap entry [concat $up $down] { lindex $entry 0 }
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
