# usage: NETLIST=... SPEF=... [LIBERTY="..."] [TOP=ventnor_ila] [CLOCK=core_clk] sta -no_init -exit scripts/clock_report.tcl
# LIBERTY defaults to the slow corner of every flavor in the installed kit, with the two macros.

set period_ps 625
set insertion_limit_ps 380
set skew_limit_ps 60

# registers behind these ports are not port registers: they reach every flop
set excluded_ports {core_clk reg_clk core_rst_n reg_rst_n scan_en scan_mode scan_in* scan_out*}

proc fail {message} {
  puts "clock_report: error: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

# inputs
set netlist [setting NETLIST]
set spef [setting SPEF]
set top [setting TOP ventnor_ila]
set clock_name [setting CLOCK core_clk]
set flow_home [setting FLOW_HOME /opt/orfs/flow]
set kit_libs $flow_home/platforms/asap7/lib/NLDM
set default_libs [concat \
  [lsort [glob -nocomplain $kit_libs/asap7sc7p5t_*VT_SS_nldm_*.lib*]] \
  $kit_libs/fakeram7_256x32.lib $kit_libs/fakeregfile_128x64.lib]
set liberty [setting LIBERTY $default_libs]
foreach path [concat $netlist $spef $liberty] {
  if {![file isfile $path]} {
    fail "$path: missing"
  }
}

suppress_msg 1212
foreach path $liberty {
  if {[catch {read_liberty $path} message]} {
    fail "$path: $message"
  }
}
if {[catch {read_verilog $netlist} message] || [catch {link_design $top} message]} {
  fail "$netlist: $message"
}
if {[catch {read_spef $spef} message]} {
  fail "$spef: $message"
}

# the clock as the port sees it
if {[llength [get_ports -quiet $clock_name]] == 0} {
  fail "$top has no port $clock_name"
}
create_clock -name $clock_name -period $period_ps [get_ports $clock_name]
set_propagated_clock [all_clocks]

# The port gets a 10 ps edge and no driving cell, so that insertion counts from the port itself.
set_input_transition 10 [get_ports $clock_name]

# arrival at every flop and macro clock pin of the clock
set arrivals {}
foreach pin [get_pins -hierarchical * -filter "is_register_clock == 1"] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0 || [get_full_name [lindex $clocks 0]] ne $clock_name} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    continue
  }
  dict set arrivals [get_full_name $pin] $arrival
}
if {[dict size $arrivals] == 0} {
  fail "no flop or macro clock pin on $clock_name"
}

set values [lsort -real [dict values $arrivals]]
set earliest [lindex $values 0]
set latest [lindex $values end]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set skew [expr {$latest - $earliest}]
foreach {name arrival} $arrivals {
  if {$arrival == $latest} { set latest_pin $name }
  if {$arrival == $earliest} { set earliest_pin $name }
}

# port registers: first and last registers on paths to and from the data ports
set data_inputs {}
set data_outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set skip 0
  foreach pattern $excluded_ports {
    if {[string match $pattern $name]} { set skip 1 }
  }
  if {$skip} continue
  if {[get_property $port direction] eq "input"} {
    lappend data_inputs $port
  } else {
    lappend data_outputs $port
  }
}
set port_registers {}
if {[llength $data_inputs]} {
  foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
    foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"] {
      dict set port_registers [get_full_name $clock_pin] input
    }
  }
}
if {[llength $data_outputs]} {
  foreach pin [get_fanin -to $data_outputs -startpoints_only -flat] {
    if {[get_property $pin is_register_clock]} {
      dict set port_registers [get_full_name $pin] output
    }
  }
}
set port_window [expr {max(0.05 * $period_ps, 30.0)}]
set port_offset 0.0
set port_outside 0
set port_worst ""
foreach {name side} $port_registers {
  if {![dict exists $arrivals $name]} continue
  set offset [expr {[dict get $arrivals $name] - $mean}]
  if {$port_worst eq "" || abs($offset) > abs($port_offset)} {
    set port_offset $offset
    set port_worst "$name ($side)"
  }
  if {abs($offset) > $port_window} {
    incr port_outside
  }
}

puts [format "%s: %d clock pins, arrival %.1f to %.1f ps, mean %.1f ps" $clock_name [dict size $arrivals] $earliest $latest $mean]
puts "  latest   $latest_pin"
puts "  earliest $earliest_pin"
puts [format "  port registers: %d, largest offset from the mean %+.1f ps at %s, %d outside +-%.1f ps" \
  [dict size $port_registers] $port_offset $port_worst $port_outside $port_window]
puts [format "FIGURE clock_insertion_ps %.1f" $latest]
puts [format "FIGURE clock_skew_ps %.1f" $skew]
puts [format "FIGURE clock_mean_arrival_ps %.1f" $mean]
puts [format "FIGURE clock_port_offset_ps %.1f" $port_offset]

set failed 0
if {$latest > $insertion_limit_ps} {
  puts "clock_report: insertion delay above $insertion_limit_ps ps"
  set failed 1
}
if {$skew > $skew_limit_ps} {
  puts "clock_report: skew above $skew_limit_ps ps"
  set failed 1
}
if {$failed} {
  puts "clock_report: FAIL"
  exit 1
}
puts "clock_report: PASS"
