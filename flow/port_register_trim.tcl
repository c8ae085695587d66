# Port registers on the routed block. The branch trim at global routing moves whole branches, and routing
# moves them again: in release 2.3 the peer link input registers came out 11.9 ps before the mean after
# routing. Here input port registers with a narrow window, and then each leaf buffer that clocks port
# registers, take a flavor of their own. A leaf of input
# registers takes the flavor that gives their port ends the widest window (setup at the slow corner and
# hold at the fast one), because a slower flavor delays the clock more at the slow corner than at the fast
# one: on tap 10's leaves RVT in place of LVT moved the registers 5.7 ps later at SS and 2.2 ps at FF. Any
# other leaf takes the flavor that brings its port registers nearest the mean. Every choice keeps the
# leaf's port registers within PORT_REGISTER_OFFSET of the mean at the slow corner and every register of the
# leaf inside the tree's earliest and latest arrival. Flavors share a footprint, so nothing moves and no
# net is routed again.
source $::env(FLOW_DIR)/clock_branches.tcl
source $::env(FLOW_DIR)/port_registers.tcl

set block [ord::get_db_block]
set bound $::env(PORT_REGISTER_OFFSET)

proc on_core_clock {pin} {
  set clocks [get_property $pin clocks]
  expr {[llength $clocks] && [get_full_name [lindex $clocks 0]] eq "core_clk"}
}

# register clock pins of the core clock, as the clock report counts them, macros included
set values {}
foreach pin [get_pins -hierarchical * -filter "is_register_clock == 1"] {
  if {[on_core_clock $pin]} {
    lappend values [get_property $pin arrival_max_rise]
  }
}
set register_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set earliest [tcl::mathfunc::min {*}$values]
set latest [tcl::mathfunc::max {*}$values]

# port registers by their leaf buffer, with the input ends that they capture
set leaves [dict create]
set input_ends [dict create]
foreach bterm [$block getBTerms] {
  if {[regexp $::port_register_excluded [$bterm getName]]} continue
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set registers [expr {$input ? [input_registers $bterm] : [output_register $bterm]}]
  foreach inst $registers {
    if {$inst eq ""} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || ![on_core_clock [get_pins [$clock_pin getName]]]} continue
    set leaf [[[$clock_pin getNet] getFirstOutput] getInst]
    if {![string match clkbuf_leaf_* [$leaf getName]]} continue
    dict lappend leaves [$leaf getName] [$clock_pin getName]
    if {$input} {
      dict lappend input_ends [$leaf getName] [list [$bterm getName] [$inst getName]/D]
    }
  }
}

proc worst_offset {pins mean} {
  set worst 0.0
  foreach pin $pins {
    set offset [expr {[get_property [get_pins $pin] arrival_max_rise] - $mean}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  return $worst
}

# the narrowest window of the ends, setup at the slow corner and hold at the fast one
proc narrowest_window {ends} {
  set narrowest ""
  foreach end $ends {
    lassign $end port pin
    set hold [find_timing_paths -from $port -to $pin -path_delay min -corner fast]
    set setup [find_timing_paths -from $port -to $pin -path_delay max -corner slow]
    if {![llength $hold] || ![llength $setup]} continue
    set window [expr {[get_property [lindex $hold 0] slack] + [get_property [lindex $setup 0] slack]}]
    if {$narrowest eq "" || $window < $narrowest} {
      set narrowest $window
    }
  }
  return $narrowest
}

proc leaf_span {leaf} {
  set values [lmap iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    get_property [get_pins [$iterm getName]] arrival_max_rise
  }]
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# Input port registers whose ends have a narrow window take the flavor that widens it most. An SLVT
# register needs much less setup time at the slow corner and no more hold at the fast one: on the peer
# link inputs of a trial layout it widened the narrowest window from 43.9 to 51.5 ps.
set ::port_register_flops {}
set flops_swapped 0
set narrow $::env(PORT_REGISTER_WINDOW)
dict for {name ends} $input_ends {
  foreach end [lsort -unique $ends] {
    lassign $end port pin
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL" || [lsearch -exact $::port_register_flops $inst] >= 0} continue
    set start_window [narrowest_window [list $end]]
    if {$start_window eq "" || $start_window >= $narrow} continue
    lappend ::port_register_flops $inst
    set start_master [$inst getMaster]
    set best_master $start_master
    set best_window $start_window
    regsub {_ASAP7_75t_(SL|L|R)$} [$start_master getName] {} base
    foreach vt {SL L R} {
      set master [[ord::get_db] findMaster ${base}_ASAP7_75t_$vt]
      if {$master eq "NULL"} continue
      $inst swapMaster $master
      set window [narrowest_window [list $end]]
      if {$window > $best_window} {
        set best_window $window
        set best_master $master
      }
    }
    $inst swapMaster $best_master
    if {$best_master ne $start_master} {
      incr flops_swapped
    }
  }
}
puts [format "port register trim: %d input port registers under a window of %g ps, %d of them swapped" \
  [llength $::port_register_flops] $narrow $flops_swapped]

set swapped 0
set worst_before 0.0
set worst_after 0.0
dict for {name pins} $leaves {
  set pins [lsort -unique $pins]
  set leaf [$block findInst $name]
  set ends [expr {[dict exists $input_ends $name] ? [lsort -unique [dict get $input_ends $name]] : {}}]
  set start [worst_offset $pins $register_mean]
  if {abs($start) > abs($worst_before)} {
    set worst_before $start
  }
  set start_master [$leaf getMaster]
  if {![llength $ends] && abs($start) <= $bound} {
    continue
  }
  set start_window [expr {[llength $ends] ? [narrowest_window $ends] : ""}]

  # each flavor that keeps the bounds, scored by window or by offset
  set best_master $start_master
  set best_offset $start
  set best_score ""
  regsub {_ASAP7_75t_(SL|L|R)$} [$start_master getName] {} base
  foreach vt {SL L R} {
    set master [[ord::get_db] findMaster ${base}_ASAP7_75t_$vt]
    if {$master eq "NULL"} continue
    $leaf swapMaster $master
    set offset [worst_offset $pins $register_mean]
    lassign [leaf_span $leaf] low high
    if {abs($offset) > $bound || $low < $earliest || $high > $latest} continue
    set score [expr {$start_window ne "" ? [narrowest_window $ends] : -abs($offset)}]
    if {$best_score eq "" || $score > $best_score} {
      set best_score $score
      set best_master $master
      set best_offset $offset
    }
  }
  $leaf swapMaster $best_master
  if {$best_master ne $start_master} {
    incr swapped
    set window_text [expr {$start_window ne "" ? [format ", narrowest window %.1f to %.1f ps" $start_window $best_score] : ""}]
    puts [format "port register trim: %s to %s, worst port register %+.1f to %+.1f ps%s" $name \
      [$best_master getName] $start $best_offset $window_text]
  }
  if {abs($best_offset) > abs($worst_after)} {
    set worst_after $best_offset
  }
}
puts [format "port register trim: mean %.1f ps, %d leaves with port registers, %d swapped, worst offset %+.1f to %+.1f ps" \
  $register_mean [dict size $leaves] $swapped $worst_before $worst_after]
