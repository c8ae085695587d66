# Metal-only ECO of release 2.2, connection step. Reads a copy of the release's routed and hold-repaired
# database, maps each gate of the change onto the nearest free spare of its kind, moves the pins, and removes
# the wires of the nets whose pins changed. The router step (eco_metal_route.tcl) routes those nets alone.
set block_db $::env(ECO_BASE_DB)
set out_dir $::env(ECO_OUT_DIR)
read_db $block_db
set block [ord::get_db_block]

# gates of the change: name, kind, anchor register, input pins and nets, output pin and net
set gates {
  {E1 AO22 u_correlator.u_pass.enable_checked$_SDFF_PP0_
    {A1 _056935_ A2 _056880_ B1 _056935_ B2 _056880_} Y eco_no_write_control_lag}
  {E2 NOR2 u_correlator.u_pass.enable_checked$_SDFF_PP0_
    {A _044307_ B _024687_} Y eco_start_int_length}
  {E3 NAND2 u_correlator.u_pass.enable_checked$_SDFF_PP0_
    {A eco_start_int_length B _025854_} Y eco_no_write_int_length}
  {E4 AO22 u_correlator.u_pass.enable_checked$_SDFF_PP0_
    {A1 _056800_ A2 eco_no_write_int_length B1 _056800_ B2 eco_no_write_int_length} Y eco_no_write_scale_int}
  {E5 NAND2 u_correlator.u_pass.enable_checked$_SDFF_PP0_
    {A eco_no_write_control_lag B eco_no_write_scale_int} Y eco_window_write}
  {F1 SDFH u_correlator.u_pass.enable_checked$_SDFF_PP0_
    {D eco_window_write SI _001318_ SE net4730} QN eco_window_write_q_n}
  {S1 INV u_correlator.u_pass.enable_checked$_SDFF_PP0_
    {A eco_window_write_q_n} Y eco_window_write_q}
  {E6 NAND2 u_correlator.u_pass.enable_checked$_SDFF_PP0_
    {A _045187_ B eco_window_write_q_n} Y eco_enable_held_n}
  {E7 NOR2 u_correlator.u_pass.enable_checked$_SDFF_PP0_
    {A eco_window_write B eco_enable_held_n} Y eco_enable_checked_next}
  {G1 NOR2 u_regs.rdata[0]$_SDFFE_PP0P_
    {A _044396_ B net8984} Y eco_id_read}
  {G3 NAND2 u_regs.rdata[0]$_SDFFE_PP0P_
    {A _044363_ B _044364_} Y eco_rdata0_next}
}

# pins of existing cells that move: instance, pin, new net. F1 joins scan chain 8 between write_data[19] and
# write_data[18], and S1 restores the chain's polarity behind F1's inverted output.
set moves {
  {u_correlator.u_pass.enable_checked$_SDFF_PP0_ D eco_enable_checked_next}
  {u_correlator.u_writer.write_data[18]$_DFF_P_ SI eco_window_write_q}
  {_095265_ A eco_id_read}
  {u_regs.rdata[0]$_SDFFE_PP0P_ D eco_rdata0_next}
}

# each tapped net and the master of its driver in the release's netlist
set taps {
  _056935_ OR2x2_ASAP7_75t_R _056880_ OR2x2_ASAP7_75t_SL _056800_ OR2x2_ASAP7_75t_R
  _044307_ INVx1_ASAP7_75t_R _024687_ OR3x1_ASAP7_75t_SL _025854_ INVx1_ASAP7_75t_L
  _045187_ NOR2x1_ASAP7_75t_R _001318_ SDFHx1_ASAP7_75t_R net4730 INVx4_ASAP7_75t_SL
  _044396_ OR2x2_ASAP7_75t_R net8984 BUFx3_ASAP7_75t_R _044363_ OA332x1_ASAP7_75t_SL
  _044364_ INVx1_ASAP7_75t_L
}

set kinds {
  INV INVx2_ASAP7_75t_R AO22 AO22x1_ASAP7_75t_R NAND2 NAND2x1_ASAP7_75t_R NOR2 NOR2x1_ASAP7_75t_R SDFH SDFHx1_ASAP7_75t_R
}

proc fail {message} {
  puts "eco_metal: error: $message"
  exit 1
}

proc driver_master {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] getMaster] getName]
    }
  }
  return ""
}

proc is_tie_net {net} {
  expr {[driver_master $net] in {TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R}}
}

# a spare is free while its output is open and every input sits on a tie net
proc is_free_spare {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getName] eq "CLK"} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {$net eq "NULL" || ![is_tie_net $net]} {
      return 0
    }
  }
  return 1
}

proc pin_set {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  lsort $pins
}

proc top_level {net} {
  set top 0
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set level [[[$shape getTechVia] getTopLayer] getRoutingLevel]
    } else {
      set level [[$shape getTechLayer] getRoutingLevel]
    }
    set top [expr {max($top, $level)}]
  }
  return $top
}

# taps checked against the release's netlist
foreach {name master} $taps {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "net $name is not in the database"
  }
  if {[driver_master $net] ne $master} {
    fail "net $name is driven by [driver_master $net], not $master"
  }
}

# pins of every signal net before the change
set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set before [$net getName] [pin_set $net]
  }
}

# free spares by kind
set free [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  foreach {kind kind_master} $kinds {
    if {$master eq $kind_master && [is_free_spare $inst]} {
      dict lappend free $kind $inst
    }
  }
}

proc net_named {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
  }
  return $net
}

# map and connect
set map [open $out_dir/eco_spares.txt w]
foreach gate $gates {
  lassign $gate label kind anchor inputs output_pin output_net
  set register [$block findInst $anchor]
  if {$register eq "NULL"} {
    fail "register $anchor is not in the database"
  }
  set anchor_x [lindex [$register getLocation] 0]
  set anchor_y [lindex [$register getLocation] 1]
  set best ""
  set best_distance 0
  foreach inst [dict get $free $kind] {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    fail "no free spare of kind $kind for $label"
  }
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]

  # spares and their tie nets are dont_touch from their creation; a used spare keeps the mark after the edit
  $best setDoNotTouch 0
  foreach {pin name} $inputs {
    set iterm [$best findITerm $pin]
    set tie [$iterm getNet]
    $tie setDoNotTouch 0
    $iterm disconnect
    $tie setDoNotTouch 1
    $iterm connect [net_named $name]
  }
  foreach pin {D SI SE} {
    if {$kind eq "SDFH" && ![dict exists $inputs $pin]} {
      fail "$label leaves $pin on its tie net"
    }
  }
  [$best findITerm $output_pin] connect [net_named $output_net]
  $best setDoNotTouch 1
  puts $map [format "%s %s %s %.1f" $label $kind [$best getName] [expr {$best_distance / 1000.0}]]
}
close $map

foreach move $moves {
  lassign $move name pin net_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "instance $name is not in the database"
  }
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect [net_named $net_name]
}

# nets whose pins changed lose their wires; none may reach M5 or above
set changed {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [pin_set $net]} continue
  lappend changed $name
}
set report [open $out_dir/eco_nets.txt w]
foreach name [lsort $changed] {
  set net [$block findNet $name]
  set top [top_level $net]
  if {$top > 4} {
    fail "net $name has wires on routing level $top, above M4"
  }
  puts $report "$name [llength [$net getITerms]] $top"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
close $report
puts "eco_metal: [llength $changed] nets changed"

write_db $out_dir/eco_connect.odb
write_def $out_dir/eco_connect.def
