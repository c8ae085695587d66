# the worst paths of one mode and one check on the routed block, with what makes up each path
set platform $::env(PLATFORM_DIR)
set mode $::env(PATHS_MODE)
set check $::env(PATHS_CHECK)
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
read_db $::env(PATHS_DB)

set ::clock_tree_built 1
source $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(PATHS_OUT).spef
read_spef $::env(PATHS_OUT).spef

# per path: the arrival at its start (clock insertion and clock-to-output, a macro's included), then its cell
# stages, cell delay and wire delay
proc path_parts {path_end} {
  set stages 0
  set cell 0.0
  set wire 0.0
  set launch ""
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous eq ""} {
      set launch $arrival
    } else {
      set step [expr {$arrival - $previous}]
      if {[get_property $pin direction] eq "output"} {
        set cell [expr {$cell + $step}]
        incr stages
      } else {
        set wire [expr {$wire + $step}]
      }
    }
    set previous $arrival
  }
  list $launch $stages $cell $wire
}

set side [expr {$check eq "setup" ? "max" : "min"}]
set report [open $::env(PATHS_OUT) w]
puts $report [format "%-6s %-5s %8s %9s %6s %8s %8s  %s" mode corner slack_ps launch_ps stages cell_ps wire_ps "start -> end"]
# ten worst over every path group
set ends [lmap path_end [find_timing_paths -path_delay $side -corner $corner -group_path_count 10 \
  -endpoint_path_count 1 -sort_by_slack] { list [get_property $path_end slack] $path_end }]
foreach entry [lrange [lsort -real -index 0 $ends] 0 9] {
  set path_end [lindex $entry 1]
  lassign [path_parts $path_end] launch stages cell wire
  puts $report [format "%-6s %-5s %8.1f %9.1f %6d %8.1f %8.1f  %s -> %s" $mode $corner [get_property $path_end slack] \
    $launch $stages $cell $wire [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]]]
}
close $report
puts [exec cat $::env(PATHS_OUT)]
