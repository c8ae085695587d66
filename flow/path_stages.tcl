# Stages of the worst path into one end on the routed block, with cell, delay, wire delay, place and the
# distance from the stage before. STAGES_SPEF names parasitics to read, such as sign-off's; without it the
# block is extracted here as the flow extracts it.
set platform $::env(PLATFORM_DIR)
set check $::env(STAGES_CHECK)
set corner [expr {$check eq "setup" ? "slow" : "fast"}]
set process [expr {$check eq "setup" ? "SS" : "FF"}]

# one corner loaded, as sign-off times each corner on its own
define_corners $corner
foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${process}_nldm_*]] {
  if {[regexp {asap7sc7p5t_(AO|INVBUF|OA|SEQ|SIMPLE)_(L|R|SL)VT_} [file tail $library]]} {
    read_liberty -corner $corner $library
  }
}
read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x32.lib
read_db $::env(STAGES_DB)

set ::clock_tree_built 1
source $::env(STAGES_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[info exists ::env(STAGES_SPEF)] && $::env(STAGES_SPEF) ne ""} {
  read_spef $::env(STAGES_SPEF)
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(STAGES_OUT).spef
  read_spef $::env(STAGES_OUT).spef
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# place of a pin in microns: a port's first shape, an instance's origin
proc pin_place {pin} {
  global block micron
  set inst [get_property $pin instance]
  if {$inst eq ""} {
    set bterm [$block findBTerm [get_full_name $pin]]
    if {$bterm eq "NULL"} { return {0 0} }
    set box [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]]
    return [list [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}]]
  }
  set db_inst [$block findInst [get_full_name $inst]]
  lassign [$db_inst getLocation] x y
  list [expr {$x / double($micron)}] [expr {$y / double($micron)}]
}

set side [expr {$check eq "setup" ? "max" : "min"}]
set arguments [list -path_delay $side -corner $corner -to [get_pins $::env(STAGES_TO)]]
if {[info exists ::env(STAGES_FROM)] && $::env(STAGES_FROM) ne ""} {
  set from [get_pins -quiet $::env(STAGES_FROM)]
  if {![llength $from]} {
    set from [get_ports $::env(STAGES_FROM)]
  }
  lappend arguments -from $from
}
set path_end [lindex [find_timing_paths {*}$arguments] 0]
if {$path_end eq ""} {
  puts "path_stages: error: no path to $::env(STAGES_TO)"
  exit 1
}

set report [open $::env(STAGES_OUT) w]
puts $report [format "%s %s slack %.1f ps, required %.1f ps" $check $corner [get_property $path_end slack] \
  [get_property $path_end required]]
puts $report [format "%10s %8s %8s %8s %8s  %-28s %s" arrival cell_ps wire_ps x_um y_um master pin]
set previous ""
set previous_place ""
set cell_total 0.0
set wire_total 0.0
set distance_total 0.0
foreach point [get_property $path_end points] {
  set pin [get_property $point pin]
  set arrival [get_property $point arrival]
  set place [pin_place $pin]
  set inst [get_property $pin instance]
  set master [expr {$inst eq "" ? "(port)" : [get_property $inst ref_name]}]
  set cell ""
  set wire ""
  if {$previous ne ""} {
    set step [expr {$arrival - $previous}]
    if {[get_property $pin direction] eq "output"} {
      set cell [format %.1f $step]
      set cell_total [expr {$cell_total + $step}]
    } else {
      set wire [format %.1f $step]
      set wire_total [expr {$wire_total + $step}]
      lassign $previous_place px py
      lassign $place x y
      set distance_total [expr {$distance_total + abs($x - $px) + abs($y - $py)}]
    }
  }
  puts $report [format "%10.1f %8s %8s %8.1f %8.1f  %-28s %s" $arrival $cell $wire {*}$place $master [get_full_name $pin]]
  set previous $arrival
  set previous_place $place
}
# clock arrival at the launching and capturing registers
foreach {role name} [list launch [get_full_name [get_property $path_end startpoint]] capture [get_full_name [get_property $path_end endpoint]]] {
  set inst [get_property [get_pins -quiet $name] instance]
  if {$inst eq ""} continue
  foreach clock_pin [get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"] {
    puts $report [format "%s clock %.1f ps at %s" $role [get_property $clock_pin arrival_max_rise] [get_full_name $clock_pin]]
  }
}
puts $report [format "cells %.1f ps, wires %.1f ps, distance %.0f um (Manhattan, stage to stage)" $cell_total \
  $wire_total $distance_total]
close $report
puts [exec cat $::env(STAGES_OUT)]
