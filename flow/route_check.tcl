# one mode of the routed block, with results as KEY VALUE lines in CHECK_OUT
set mode $::env(CHECK_MODE)
set platform $::env(PLATFORM_DIR)
set results {}

proc result {key value} {
  lappend ::results [list $key $value]
}

# libraries at both corners, macros included
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${process}_nldm_*]] {
    if {[regexp {asap7sc7p5t_(AO|INVBUF|OA|SEQ|SIMPLE)_(L|R|SL)VT_} [file tail $library]]} {
      read_liberty -corner $corner $library
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x32.lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# every query in the constraints must match something
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command sdc_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [sdc_COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
set ::clock_tree_built 1
source $::env(CHECK_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename sdc_$command $command
}
foreach query $::unmatched {
  puts "unmatched: $query"
}
result unmatched_${mode} [llength $::unmatched]

set_propagated_clock [all_clocks]
source $platform/setRC.tcl
# an open net stops the extraction; slack then rests on placement estimates and the check fails
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
  puts "extraction: $message"
  result unextracted_${mode} 1
  estimate_parasitics -placement
} else {
  write_spef $::env(CHECK_OUT).spef
  read_spef $::env(CHECK_OUT).spef
  result unextracted_${mode} 0
}

# Endpoints without a check. check_setup also lists the first stage of a synchronizer on an
# asynchronous input, which set_max_delay bounds without a hold check; those count as constrained, as
# in sign-off.
set listing $::env(CHECK_OUT).unconstrained
check_setup -verbose -unconstrained_endpoints > $listing
set file [open $listing]
set unconstrained 0
foreach line [split [read $file] "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set pins [get_pins -quiet $name]
  if {[llength $pins]} {
    set slack [get_property $pins slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e30} continue
  }
  puts "unconstrained: $name"
  incr unconstrained
}
close $file
result unconstrained_${mode} $unconstrained

# slack at each corner, in ps
foreach corner {slow fast} {
  result setup_${mode}_$corner [format %.1f [expr {1e12 * [sta::worst_slack_scene [sta::find_corner $corner] max]}]]
  result hold_${mode}_$corner [format %.1f [expr {1e12 * [sta::worst_slack_scene [sta::find_corner $corner] min]}]]
}

if {$mode eq "flow"} {
  # macros inside the core, on the grid, upright and apart
  set core [$block getCoreArea]
  set boxes {}
  set illegal 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
        || [$inst getOrient] ni {R0 MY} || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "macro: [$inst getName] outside the core, turned or movable"
      incr illegal
    }
    foreach other $boxes {
      lassign $other name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        puts "macro: [$inst getName] overlaps $name"
        incr illegal
      }
    }
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  result illegal_macros $illegal

  # every supply pin on its net, and each net a connected grid
  set unconnected 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr unconnected
        if {$unconnected <= 10} {
          puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
      }
    }
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      puts "supply: $net grid is not connected ($message)"
      incr unconnected
    }
  }
  result unconnected_supplies $unconnected

  # signal nets with two pins or more and no wire
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      incr unrouted
      if {$unrouted <= 10} {
        puts "unrouted: [$net getName]"
      }
    }
  }
  result unrouted_nets $unrouted

  # violations the router left
  set violations 0
  set report [open $::env(CHECK_DRC)]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $report
  result router_violations $violations
}

set file [open $::env(CHECK_OUT) w]
foreach entry $results {
  puts $file [join $entry " "]
}
close $file
