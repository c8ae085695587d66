# usage: NETLIST=... SPEF_SLOW=... SPEF_FAST=... [MARGIN_PS=10] [ENDS_OUT=file] sta -no_init -exit scripts/port_windows.tcl
# Run from the repository's root, since the func constraints source the interface constraints from there.
# Every data port end must keep MARGIN_PS of setup at the slow corner and of hold at the fast corner under
# the func constraints, and each reset pin's bound must be timed to its first synchronizer stage. Exits 1
# on a miss, a port without both paths, a reset pin without its path, or a missing file.

set margin_ps 10
set excluded {^(core_clk|reg_clk|core_rst_n|reg_rst_n|scan_\w+)(\[\d+\])?$}

proc fail {message} {
  puts "port_windows: error: $message"
  exit 1
}

foreach name {NETLIST SPEF_SLOW SPEF_FAST} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    fail "$name is not set or names no file"
  }
}
if {[info exists ::env(MARGIN_PS)]} {
  set margin_ps $::env(MARGIN_PS)
}
set kit_libs [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7/lib/NLDM

# both corners, macros included
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  set libraries [lsort [glob -nocomplain $kit_libs/asap7sc7p5t_*VT_${process}_nldm_*.lib*]]
  if {![llength $libraries]} {
    fail "no $process libraries in $kit_libs"
  }
  foreach library [concat $libraries $kit_libs/fakeram7_256x32.lib $kit_libs/fakeregfile_128x64.lib] {
    read_liberty -corner $corner $library
  }
}
read_verilog $::env(NETLIST)
link_design ventnor_ila
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)

# the budgets' reference is measured on these parasitics, so the constraints come after them
set ::clock_tree_built 1
source constraints/ventnor_ila_func.sdc
set_propagated_clock [all_clocks]

proc worst_slack {paths} {
  if {![llength $paths]} {
    return ""
  }
  get_property [lindex $paths 0] slack
}

# one line a port: setup at the slow corner, hold at the fast one, their sum, and the end
set ends {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[regexp $excluded $name]} continue
  if {[get_property $port direction] eq "input"} {
    set setup [worst_slack [find_timing_paths -from $port -path_delay max -corner slow]]
    set hold [worst_slack [find_timing_paths -from $port -path_delay min -corner fast]]
  } else {
    set setup [worst_slack [find_timing_paths -to $port -path_delay max -corner slow]]
    set hold [worst_slack [find_timing_paths -to $port -path_delay min -corner fast]]
  }
  if {$setup eq "" || $hold eq ""} {
    fail "$name has no setup or no hold path"
  }
  lappend ends [list $name [get_property $port direction] $setup $hold]
}

# every end, for a comparison of parasitics, when ENDS_OUT names a file
if {[info exists ::env(ENDS_OUT)] && $::env(ENDS_OUT) ne ""} {
  set ends_file [open $::env(ENDS_OUT) w]
  foreach end $ends {
    puts $ends_file [format "%s %s %.2f %.2f" {*}$end]
  }
  close $ends_file
}

# worst of each class, a class being the port's name without its bit
set misses 0
set classes [dict create]
foreach end $ends {
  lassign $end name direction setup hold
  regsub {\[\d+\]$} $name {} class
  set key "$class $direction"
  foreach {side value} [list setup $setup hold $hold] {
    if {![dict exists $classes $key $side] || $value < [lindex [dict get $classes $key $side] 0]} {
      dict set classes $key $side [list $value $name]
    }
  }
  if {$setup + $hold < 2 * $margin_ps} {
    puts [format "WINDOW %s %.1f ps (setup %.1f, hold %.1f)" $name [expr {$setup + $hold}] $setup $hold]
  }
  if {$setup < $margin_ps || $hold < $margin_ps} {
    puts [format "MISS %s setup %.1f ps, hold %.1f ps, under %g ps" $name $setup $hold $margin_ps]
    incr misses
  }
}
dict for {key sides} $classes {
  lassign [dict get $sides setup] setup setup_end
  lassign [dict get $sides hold] hold hold_end
  puts [format "CLASS %-22s setup %7.1f ps (%s)  hold %7.1f ps (%s)" $key $setup $setup_end $hold $hold_end]
}
# the reset pins' bound of one core period, from the pin to the first synchronizer stage
foreach {port stage} {core_rst_n u_core_reset.u_sync.stage\[0\]$_DFF_P_/D reg_rst_n u_reg_reset.u_sync.stage\[0\]$_DFF_P_/D} {
  set paths [find_timing_paths -from [get_ports $port] -to [get_pins $stage] -path_delay max -corner slow]
  if {![llength $paths]} {
    fail "no timed path from $port to its first synchronizer stage"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  puts [format "RESET %s arrival %.1f ps, required %.1f ps, slack %.1f ps" $port $arrival \
    [expr {$arrival + $slack}] $slack]
}

puts "port_windows: [llength $ends] port ends, $misses under $margin_ps ps"
if {$misses} {
  puts "port_windows: FAIL"
  exit 1
}
puts "port_windows: PASS"
