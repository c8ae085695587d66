proc fail {message} {
  puts "eco_metal: error: $message"
  exit 1
}

# change file, a Tcl file that sets three lists (the gates take spares in list order)
#   gates  {label kind anchor_register {pin net ...} output_pin output_net} ...
#   moves  {instance pin new_net} ...
#   taps   tapped_net driver_master ...
if {![info exists ::env(ECO_CHANGE)] || $::env(ECO_CHANGE) eq ""} {
  fail "ECO_CHANGE names no change file"
}
set change_file $::env(ECO_CHANGE)
if {![file isfile $change_file]} {
  fail "change file $change_file does not exist"
}

# the file is evaluated in a safe interpreter, so it can set lists but never run a command on the database
set change [interp create -safe]
set stream [open $change_file]
set text [read $stream]
close $stream
if {[$change eval [list catch $text message options]]} {
  fail "$change_file, command at line [$change eval {dict get $options -errorline}]: [$change eval {set message}]"
}
foreach list {gates moves taps} {
  if {![$change eval [list info exists $list]]} {
    fail "$change_file sets no $list"
  }
  set $list [$change eval [list set $list]]
  if {![string is list [set $list]]} {
    fail "$change_file: $list is not a Tcl list"
  }
}
interp delete $change

set kinds {
  INV INVx2_ASAP7_75t_R AO22 AO22x1_ASAP7_75t_R NAND2 NAND2x1_ASAP7_75t_R NOR2 NOR2x1_ASAP7_75t_R SDFH SDFHx1_ASAP7_75t_R
}

# entry checks
foreach gate $gates {
  if {![string is list $gate] || [llength $gate] != 6 || ![string is list [lindex $gate 3]]
      || [llength [lindex $gate 3]] % 2} {
    fail "$change_file: gate entry is not {label kind anchor {pin net ...} output_pin output_net}: $gate"
  }
  if {![dict exists $kinds [lindex $gate 1]]} {
    fail "$change_file: gate [lindex $gate 0] has kind [lindex $gate 1], not one of the spare kinds [dict keys $kinds]"
  }
}
foreach move $moves {
  if {![string is list $move] || [llength $move] != 3} {
    fail "$change_file: move entry is not {instance pin new_net}: $move"
  }
}
if {[llength $taps] % 2} {
  fail "$change_file: taps is not a list of net and driver master pairs"
}

read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]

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
set out_dir $::env(ECO_OUT_DIR)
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
