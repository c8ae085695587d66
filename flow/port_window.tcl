# Input port ends whose hold at the fast corner or setup at the slow corner lies under PORT_WINDOW_MARGIN.
# Hold repair works in whole delay cells, and on a port end a cell costs 2 to 2.5 times its fast-corner
# delay in setup, so it leaves ends short of hold where the window would hold both margins. Here each such
# end tries one more delay cell before its register, the shortest that meets the hold margin, and then the
# delay cells of its path in other masters, and keeps the change that leaves the worse of the two
# slacks closest to the margin.

# in order of their delay; the buffer sizes give steps of 1 to 2 ps between the flavors, because an end
# whose window is only a little wider than twice the margin needs a fine step to meet both sides
set ::port_window_masters {
  BUFx4_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL
  BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L
  BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R
  HB1xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R
  HB2xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_R
  HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
}

# The slacks are read as sign-off will read them. The constraints count the budgets from one register
# pin, and sign-off from the register mean, so the pin's distance from the mean at each corner is taken
# off. The parasitics differ by port group (flow/port_correlation.tcl, measured on a routed block), and
# only the differences that cost slack are applied.
source $::env(FLOW_DIR)/port_correlation.tcl

proc port_reference_offsets {} {
  set ::port_reference_offset [dict create]
  foreach clock {core_clk reg_clk} {
    set pin [dict get $::port_reference_pins $clock]
    dict for {corner latencies} [::clock_arrival::sinks $clock] {
      set offset [expr {[dict get $latencies $pin] - [::clock_arrival::mean $latencies]}]
      dict set ::port_reference_offset $clock $corner $offset
      puts [format "port window: %s reference %s %+.2f ps from the register mean at the %s corner" $clock \
        [get_full_name $pin] $offset $corner]
    }
  }
}

proc port_window_slacks {port pin} {
  set hold [find_timing_paths -from $port -to $pin -path_delay min -corner fast]
  set setup [find_timing_paths -from $port -to $pin -path_delay max -corner slow]
  if {![llength $hold] || ![llength $setup]} {
    return ""
  }
  regsub {\[\d+\]$} $port {} group
  if {![dict exists $::port_correlation $group]} {
    error "port window: no correlation for port group $group"
  }
  set clock [expr {[string match reg_* $port] ? "reg_clk" : "core_clk"}]
  set hold_slack [expr {[get_property [lindex $hold 0] slack] - [dict get $::port_reference_offset $clock fast] \
    + min(0.0, [dict get $::port_correlation $group hold])}]
  set setup_slack [expr {[get_property [lindex $setup 0] slack] + [dict get $::port_reference_offset $clock slow] \
    + min(0.0, [dict get $::port_correlation $group setup])}]
  list $hold_slack $setup_slack
}

# the shortfall of an end: how far the worse of its two slacks lies under the margin, 0 when both meet it
proc port_window_shortfall {slacks margin} {
  lassign $slacks hold setup
  expr {max(0.0, $margin - $hold, $margin - $setup)}
}

# the input port ends, as pairs of a port and the register pin that it reaches
proc port_window_ends {} {
  set ends {}
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {[regexp {^(core_clk|reg_clk|core_rst_n|reg_rst_n|scan_\w+)(\[\d+\])?$} $name]} continue
    foreach path [find_timing_paths -from $port -path_delay min -corner fast -group_path_count 4 -endpoint_path_count 1] {
      lappend ends [list $name [get_full_name [get_property $path endpoint]]]
    }
  }
  return $ends
}

# delay cells on the latest path into an end
proc port_window_cells {port pin} {
  set cells {}
  set path [lindex [find_timing_paths -from $port -to $pin -path_delay max -corner slow] 0]
  foreach point [get_property $path points] {
    set inst [get_property [get_property $point pin] instance]
    if {$inst eq ""} continue
    set master [get_property $inst ref_name]
    if {[regexp {^(BUFx[234]_|HB\d)} $master] && [lsearch -exact $cells $inst] < 0} {
      lappend cells $inst
    }
  }
  return $cells
}

proc port_window_end {port pin margin serial} {
  set start [port_window_slacks $port $pin]
  if {$start eq ""} {
    return ""
  }
  set best [list [port_window_shortfall $start $margin] none "" ""]
  if {[lindex $best 0] == 0} {
    return ""
  }

  # one more cell before the register, the shortest that meets the hold margin
  if {[lindex $start 0] < $margin} {
    foreach other $::port_window_masters {
      begin_trial
      insert_buffer -buffer_cell $other -load_pins [get_pins $pin] -buffer_name port_window_$serial \
        -net_name port_window_net_$serial
      set slacks [port_window_slacks $port $pin]
      end_trial -undo
      if {$slacks eq ""} continue
      if {[port_window_shortfall $slacks $margin] < [lindex $best 0]} {
        set best [list [port_window_shortfall $slacks $margin] insert $pin $other]
      }
      if {[lindex $slacks 0] >= $margin} break
    }
  }

  # or a delay cell of the path in another master
  if {[lindex $best 0] > 0} {
    foreach inst [port_window_cells $port $pin] {
      set name [get_full_name $inst]
      set master [get_property $inst ref_name]
      if {[[[ord::get_db_block] findInst $name] isDoNotTouch]} continue
      foreach other $::port_window_masters {
        if {$other eq $master} continue
        begin_trial
        replace_cell $inst $other
        set slacks [port_window_slacks $port $pin]
        end_trial -undo
        if {$slacks ne "" && [port_window_shortfall $slacks $margin] < [lindex $best 0]} {
          set best [list [port_window_shortfall $slacks $margin] resize $name $other]
        }
        if {[lindex $best 0] == 0} break
      }
      if {[lindex $best 0] == 0} break
    }
  }

  lassign $best shortfall move target master
  switch $move {
    resize { replace_cell [get_cells $target] $master }
    insert {
      insert_buffer -buffer_cell $master -load_pins [get_pins $target] -buffer_name port_window_$serial \
        -net_name port_window_net_$serial
    }
  }
  list $pin $start $move $target $master $shortfall
}

# one pass over the ends; returns the number of changes
proc port_window_pass {margin report} {
  port_reference_offsets
  set file [open $report a]
  set changes 0
  set serial 0
  foreach end [port_window_ends] {
    lassign $end port pin
    set result [port_window_end $port $pin $margin $serial]
    incr serial
    if {$result eq ""} continue
    lassign $result pin start move target master shortfall
    lassign $start hold setup
    puts $file [format "%s hold %.1f setup %.1f %s %s %s shortfall %.1f" $pin $hold $setup $move $target $master $shortfall]
    if {$move ne "none"} {
      incr changes
    }
  }
  close $file
  return $changes
}
