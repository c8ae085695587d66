# setup endpoints at the slow corner by unit and path class, with the threshold-voltage share of the cells
# on their worst paths
set platform $::env(PLATFORM_DIR)
set stage $::env(CLASSES_STAGE)
set window $::env(CLASSES_WINDOW)

define_corners slow
foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_SS_nldm_*]] {
  if {[regexp {asap7sc7p5t_(AO|INVBUF|OA|SEQ|SIMPLE)_(L|R|SL)VT_} [file tail $library]]} {
    read_liberty -corner slow $library
  }
}
read_liberty -corner slow $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty -corner slow $platform/lib/NLDM/fakeram7_256x32.lib
read_db $::env(CLASSES_DB)

# placement is timed with ideal clocks, as the flow times it; later stages with the built tree
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
source $::env(CLASSES_SDC)
source $platform/setRC.tcl
if {$stage eq "place"} {
  estimate_parasitics -placement
} elseif {$stage eq "grt"} {
  set_propagated_clock [all_clocks]
  global_route -congestion_iterations 0 -allow_congestion
  estimate_parasitics -global_routing
} elseif {[info exists ::env(CLASSES_SPEF)] && $::env(CLASSES_SPEF) ne ""} {
  # another extraction of the same routed block, such as sign-off's
  set_propagated_clock [all_clocks]
  read_spef $::env(CLASSES_SPEF)
} else {
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(CLASSES_OUT).spef
  read_spef $::env(CLASSES_OUT).spef
}

proc pin_instance {pin} {
  set inst [get_property $pin instance]
  if {$inst eq ""} { return "" }
  return [get_full_name $inst]
}

proc unit_of {name} {
  if {[regexp {^(u_[a-z]+)} $name -> unit]} { return $unit }
  return "top"
}

# class of a path from its start and end
proc path_class {start_pin end_pin start_clock end_clock} {
  set start [pin_instance $start_pin]
  set end [pin_instance $end_pin]
  if {$start eq "" || $end eq ""} { return "ports" }
  if {$start_clock ne $end_clock} { return "crossings" }
  if {[string match "u_core_reset*" $start] || [string match "u_reg_reset*" $start]} { return "resets" }
  if {[string match "u_bridge*" $start] || [string match "u_bridge*" $end]} { return "crossings" }
  set start_master [get_property [get_property $start_pin instance] ref_name]
  set end_master [get_property [get_property $end_pin instance] ref_name]
  if {[string match "fake*" $start_master]} { return "macro reads" }
  if {[string match "fake*" $end_master]} { return "macro writes" }
  if {[regexp {u_lag\.sum\[} $end] || [regexp {u_lag\.tree_} $start]} { return "accumulators" }
  if {[regexp {u_tile\.(obs_q|plus_q|minus_q|zero_q)} $start]} { return "observation broadcast" }
  if {[string match "u_trim.u_interpolator*" $end]} { return "interpolator" }
  return "control"
}

set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $window -sort_by_slack]

set report [open $::env(CLASSES_OUT) w]
puts $report "stage $stage, slow corner, setup endpoints with slack under $window ps"
set table [dict create]
foreach path $paths {
  set slack [get_property $path slack]
  set start_pin [get_property $path startpoint]
  set end_pin [get_property $path endpoint]
  set start_clock [get_name [get_property $path startpoint_clock]]
  set end_clock [get_name [get_property $path endpoint_clock]]
  set class [path_class $start_pin $end_pin $start_clock $end_clock]
  set end_name [get_full_name $end_pin]
  set unit [unit_of $end_name]
  set key "$unit|$class"
  set slvt 0
  set cells 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set inst [get_property $pin instance]
    if {$inst eq ""} continue
    incr cells
    if {[string match "*_SL" [get_property $inst ref_name]]} { incr slvt }
  }
  dict lappend table $key [list $slack $cells $slvt $end_name [get_full_name $start_pin]]
}

puts $report [format "%-14s %-22s %6s %8s %9s %6s %5s" unit class ends failing worst within60 slvt]
set keys [lsort [dict keys $table]]
foreach key $keys {
  lassign [split $key |] unit class
  set entries [dict get $table $key]
  set worst [lindex [lsort -real -index 0 $entries] 0 0]
  set failing 0
  set near 0
  set cells 0
  set slvt 0
  foreach entry $entries {
    lassign $entry slack count low
    if {$slack < 0} { incr failing }
    if {$slack <= $worst + 60} {
      incr near
      incr cells $count
      incr slvt $low
    }
  }
  set share [expr {$cells > 0 ? 100.0 * $slvt / $cells : 0.0}]
  puts $report [format "%-14s %-22s %6d %8d %9.1f %6d %4.0f%%" $unit $class [llength $entries] $failing $worst \
    $near $share]
}

puts $report ""
puts $report "worst five ends of each class"
foreach key $keys {
  puts $report $key
  foreach entry [lrange [lsort -real -index 0 [dict get $table $key]] 0 4] {
    lassign $entry slack count low end start
    puts $report [format "  %7.1f  %s -> %s (%d cells, %d SLVT)" $slack $start $end $count $low]
  }
}

# whole-design threshold-voltage share
set counts [dict create]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr total
  if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt]} { dict incr counts $vt }
}
puts $report ""
dict for {vt count} $counts {
  puts $report [format "cells %-3s %7d %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
close $report
