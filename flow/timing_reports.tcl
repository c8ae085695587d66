# worst setup and hold over both corners; the paths in full at the slow corner for setup and the fast one
# for hold; cell and threshold counts
proc write_timing_reports {stage} {
  set file $::env(REPORTS_DIR)/${stage}_timing.rpt
  report_worst_slack -max -digits 1 > $file
  report_tns -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_tns -min -digits 1 >> $file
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
