set out $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set slew $::env(VIEWS_SLEW)
set load $::env(VIEWS_LOAD)

read_verilog $out/ventnor_ila.v
foreach library $::env(VIEWS_LIBERTY) {
  read_liberty $library
}
link_design ventnor_ila
read_spef $out/ventnor_ila_$corner.spef
read_sdc $out/ventnor_ila_func_$corner.sdc

# A model's arcs hold no uncertainty, and are read at one slew on every input and one load on every output.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set_input_transition $slew [all_inputs]
set_load $load [all_outputs]

# Each input gives the time by which a rising or falling edge at the port must arrive for setup, and after
# which it may arrive for hold, counted from the clock edge at the clock port. Each output gives its late
# and early arrival.
set file [open $::env(VIEWS_WORK)/ports_$corner.txt w]
puts $file "corner $corner"
puts $file "slew $slew"
puts $file "load $load"
set sources {}
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    puts $file "clock [get_full_name $clock] [get_property $clock period]"
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
}

proc finite {number} {
  expr {[string is double -strict $number] && abs($number) < 1e20}
}

proc field {number} {
  expr {[finite $number] ? [format %.3f $number] : "none"}
}

foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
  if {$port in $sources} continue
  set object [get_ports $port]
  foreach edge {rise fall} {
    set late [get_property $object arrival_max_$edge]
    set early [get_property $object arrival_min_$edge]
    if {[get_property $object direction] eq "input"} {
      set setup [get_property $object slack_max_$edge]
      set hold [get_property $object slack_min_$edge]
      set required [expr {[finite $setup] && [finite $late] ? $setup + $late : "none"}]
      set after [expr {[finite $hold] && [finite $early] ? $early - $hold : "none"}]
      puts $file "input $port $edge [field $required] [field $after]"
    } else {
      puts $file "output $port $edge [field $late] [field $early]"
    }
  }
}
puts $file "end"
close $file
