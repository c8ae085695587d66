# worst setup and hold over both corners; the paths in full at the slow corner for setup and the fast one
# for hold; cell and threshold counts
proc write_timing_reports {stage} {
  set file $::env(REPORTS_DIR)/${stage}_timing.rpt
  report_worst_slack -max -digits 1 > $file
  report_tns -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_tns -min -digits 1 >> $file
  set report [open $file a]
  foreach corner {slow fast} {
    foreach {check side} {setup max hold min} {
      puts $report [format "%s %s worst %.1f" $corner $check \
        [expr {1e12 * [sta::worst_slack_scene [sta::find_corner $corner] $side]}]]
    }
  }
  close $report
  report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/${stage}_worst_paths.rpt
  report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -digits 1 > $::env(REPORTS_DIR)/${stage}_worst_hold.rpt

  set counts [dict create]
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr cells
    if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
  }
  set report [open $::env(REPORTS_DIR)/${stage}_cells.rpt w]
  puts $report "instances $cells"
  dict for {vt count} $counts {
    puts $report [format "%-4s %7d %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
  }
  close $report
  report_design_area
}

# core_clk arrival at the slow corner at every register and macro clock pin, and the offset of the
# registers on port paths from the mean
proc report_clock_tree {stage} {
  set arrivals {}
  foreach pin [get_pins -hierarchical * -filter "is_register_clock == 1"] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0 || [get_name [lindex $clocks 0]] ne "core_clk"} continue
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      dict set arrivals [get_full_name $pin] $arrival
    }
  }
  set values [lsort -real [dict values $arrivals]]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]

  set data_inputs {}
  set data_outputs {}
  foreach port [all_inputs -no_clocks] {
    if {![regexp {^(core_rst_n|reg_rst_n|scan_)} [get_name $port]]} {
      lappend data_inputs $port
    }
  }
  foreach port [all_outputs] {
    if {![string match scan_* [get_name $port]]} {
      lappend data_outputs $port
    }
  }
  set port_pins {}
  foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
    foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"] {
      lappend port_pins [get_full_name $clock_pin]
    }
  }
  foreach pin [get_fanin -to $data_outputs -startpoints_only -flat] {
    if {[get_property $pin is_register_clock]} {
      lappend port_pins [get_full_name $pin]
    }
  }
  set worst 0.0
  set outside 0
  set window [expr {max(0.05 * 625, 30.0)}]
  set checked 0
  foreach name [lsort -unique $port_pins] {
    if {![dict exists $arrivals $name]} continue
    incr checked
    set offset [expr {[dict get $arrivals $name] - $mean}]
    if {abs($offset) > abs($worst)} { set worst $offset }
    if {abs($offset) > $window} { incr outside }
  }

  set file [open $::env(REPORTS_DIR)/${stage}.rpt w]
  puts $file [format "core_clk pins %d, arrival %.1f to %.1f ps, mean %.1f, skew %.1f" [llength $values] \
    [lindex $values 0] [lindex $values end] $mean [expr {[lindex $values end] - [lindex $values 0]}]]
  puts $file [format "port registers %d, largest offset from the mean %+.1f ps, %d outside %.1f ps" \
    $checked $worst $outside $window]
  close $file
}
