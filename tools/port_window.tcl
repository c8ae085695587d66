# The routed stage's port step (sourced by flow/hold_eco.tcl through PORT_WINDOW_TCL). It stands with the
# tool files because it times its candidates with laypnr's own begin_trial and end_trial.
#
# Input ports whose hold at the fast corner or setup at the slow corner lies under PORT_WINDOW_MARGIN, each
# port taken as sign-off's port check takes it: its worst hold over all its ends against its worst setup.
#
# A delay cell on a port path gives hold at the fast corner and costs setup at the slow one, in the ratio of
# its two delays, and the derates (0.95 early, 1.05 late) add a tenth to that ratio. From the kit's tables at
# 0.7 fF, the ratio is 2.1 to 2.2 for the RVT buffers and hold cells, 1.9 to 2.0 for LVT and 1.7 to 1.9
# for SLVT. The hold repair rounds take RVT and LVT cells, so on the peer link inputs, which need about
# 60 ps of delay at the fast corner, they leave a window of 16 to 22 ps where the same delay in SLVT leaves
# about 45 ps. So each port under the margin tries, inside a trial that is undone:
#   - every delay cell of its worst setup and worst hold paths in its SLVT flavor (the same footprint,
#     so nothing moves and the extracted wires stay valid),
#   - that, with one of those cells in another SLVT master,
#   - that, with one more SLVT cell before the register of the worst hold end,
# and keeps the change that leaves the worse of its two slacks highest, up to PORT_WINDOW_MARGIN plus
# PORT_WINDOW_GUARD. Among changes that reach that cap, the first in the order above wins, so a change that
# keeps the extracted wires goes ahead of one that adds a cell, whose new wires are not yet extracted.

# inserted cells are numbered across passes
set ::port_window_serial 0

# in order of their delay at the fast corner (8.7 to 29.5 ps at 0.7 fF)
set ::port_window_masters {
  BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL HB1xp67_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
  HB2xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL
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

# the worst hold path at the fast corner and the worst setup path at the slow one, from a port
proc port_window_paths {port} {
  set hold [find_timing_paths -from [get_ports $port] -path_delay min -corner fast]
  set setup [find_timing_paths -from [get_ports $port] -path_delay max -corner slow]
  if {![llength $hold] || ![llength $setup]} {
    return ""
  }
  list [lindex $hold 0] [lindex $setup 0]
}

# hold and setup of a port as sign-off will read them
proc port_window_slacks {port} {
  set paths [port_window_paths $port]
  if {$paths eq ""} {
    return ""
  }
  lassign $paths hold setup
  regsub {\[\d+\]$} $port {} group
  if {![dict exists $::port_correlation $group]} {
    error "port window: no correlation for port group $group"
  }
  set clock [expr {[string match reg_* $port] ? "reg_clk" : "core_clk"}]
  set hold_slack [expr {[get_property $hold slack] - [dict get $::port_reference_offset $clock fast] \
    + min(0.0, [dict get $::port_correlation $group hold])}]
  set setup_slack [expr {[get_property $setup slack] + [dict get $::port_reference_offset $clock slow] \
    + min(0.0, [dict get $::port_correlation $group setup])}]
  list $hold_slack $setup_slack
}

# the worse of the two slacks, up to the cap
proc port_window_value {slacks cap} {
  lassign $slacks hold setup
  expr {min($hold, $setup, $cap)}
}

# the input ports that the step reads
proc port_window_ports {} {
  set ports {}
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {[regexp {^(core_clk|reg_clk|core_rst_n|reg_rst_n|scan_\w+)(\[\d+\])?$} $name]} continue
    lappend ports $name
  }
  return $ports
}

# delay cells on a path, by name, leaving out any that must not be touched
proc port_window_path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set inst [get_property [get_property $point pin] instance]
    if {$inst eq ""} continue
    set master [get_property $inst ref_name]
    if {![regexp {^(BUFx\d+f?|HB\dxp67)_ASAP7_75t_} $master]} continue
    set name [get_full_name $inst]
    if {[[[ord::get_db_block] findInst $name] isDoNotTouch]} continue
    if {[lsearch -exact $cells $name] < 0} {
      lappend cells $name
    }
  }
  return $cells
}

# the SLVT flavor of a master, or "" when the kit has none or it is the master itself
proc port_window_slvt {master} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base]} {
    return ""
  }
  set other ${base}_ASAP7_75t_SL
  if {![llength [get_lib_cells -quiet */$other]]} {
    return ""
  }
  return $other
}

# An edit is {resize CELL MASTER} or {insert PIN MASTER}; a change is a list of edits.
proc port_window_apply {change serial} {
  foreach edit $change {
    lassign $edit kind target master
    switch $kind {
      resize { replace_cell [get_cells $target] $master }
      insert {
        insert_buffer -buffer_cell $master -load_pins [get_pins $target] -buffer_name port_window_$serial \
          -net_name port_window_net_$serial
      }
    }
  }
}

# the slacks of the design as it stands, as the best change so far if they are better
proc port_window_consider {port change cap best_name} {
  upvar 1 $best_name best
  set slacks [port_window_slacks $port]
  if {$slacks eq ""} {
    return 0
  }
  set value [port_window_value $slacks $cap]
  if {$value > [lindex $best 0] + 0.05} {
    set best [list $value $change $slacks]
  }
  expr {$value >= $cap}
}

# Every candidate is timed inside one trial, which is undone at the end, and each is taken back by hand
# before the next: taking back a whole trial costs a full timing update (about 0.25 s on this block),
# and a change and its reversal inside one trial cost under 2 ms.
proc port_window_port {port margin cap serial} {
  set start [port_window_slacks $port]
  if {$start eq "" || [port_window_value $start $cap] >= $margin} {
    return ""
  }
  lassign [port_window_paths $port] hold_path setup_path
  set cells [port_window_path_cells $setup_path]
  foreach name [port_window_path_cells $hold_path] {
    if {[lsearch -exact $cells $name] < 0} {
      lappend cells $name
    }
  }
  set end_pin [get_full_name [get_property $hold_path endpoint]]

  # every path cell in its SLVT flavor
  set flavor {}
  foreach name $cells {
    set other [port_window_slvt [get_property [get_cells $name] ref_name]]
    if {$other ne ""} {
      lappend flavor [list resize $name $other]
    }
  }

  set best [list [port_window_value $start $cap] {} $start]
  begin_trial
  port_window_apply $flavor $serial
  set done [expr {[llength $flavor] && [port_window_consider $port $flavor $cap best]}]

  # with one path cell in another SLVT master
  foreach name $cells {
    if {$done} break
    set base [get_property [get_cells $name] ref_name]
    set others [lsearch -all -inline -not -exact -index 1 $flavor $name]
    foreach master $::port_window_masters {
      if {$master eq $base} continue
      replace_cell [get_cells $name] $master
      if {[port_window_consider $port [concat $others [list [list resize $name $master]]] $cap best]} {
        set done 1
        break
      }
    }
    replace_cell [get_cells $name] $base
  }

  # with one more cell before the register of the worst hold end
  if {!$done} {
    set buffer [insert_buffer -buffer_cell [lindex $::port_window_masters 0] -load_pins [get_pins $end_pin]       -buffer_name port_window_$serial -net_name port_window_net_$serial]
    foreach master $::port_window_masters {
      if {[get_property $buffer ref_name] ne $master} {
        replace_cell $buffer $master
      }
      if {[port_window_consider $port [concat $flavor [list [list insert $end_pin $master]]] $cap best]} break
    }
  }
  end_trial -undo

  lassign $best value change
  port_window_apply $change $serial
  list $start $change [port_window_slacks $port]
}

# one pass over the input ports; returns the number of changed ports and adds their names to
# ::port_window_changed
proc port_window_pass {margin report} {
  port_reference_offsets
  set cap [expr {$margin + $::env(PORT_WINDOW_GUARD)}]
  set file [open $report a]
  set changes 0
  foreach port [port_window_ports] {
    set result [port_window_port $port $margin $cap [incr ::port_window_serial]]
    if {$result eq ""} continue
    lassign $result start change slacks
    lassign $start hold setup
    lassign $slacks new_hold new_setup
    set edits [expr {[llength $change] ? [join [lmap edit $change {join $edit " "}] ", "] : "none"}]
    puts $file [format "%s hold %.1f setup %.1f -> hold %.1f setup %.1f by %s" $port $hold $setup \
      $new_hold $new_setup $edits]
    if {[llength $change]} {
      incr changes
      lappend ::port_window_changed $port
    }
  }
  close $file
  return $changes
}
