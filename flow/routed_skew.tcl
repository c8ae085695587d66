# Routed skew. The branches are trimmed on global-route parasitics, and routing moves them by a few ps:
# release 2.4's routed skew kept 1.0 ps to its 30 ps target on the flow's extraction and 0.5 ps on
# sign-off's. The skew over every register and macro clock pin is read here on the extracted parasitics,
# and where it keeps less than CLOCK_SKEW_GUARD to CLOCK_SKEW_TARGET the branch trim is made again on
# them. Flavors share a footprint, so nothing moves and no net is routed again.

proc core_clock_arrivals {} {
  set values {}
  foreach pin [get_pins -hierarchical * -filter "is_register_clock == 1"] {
    set clocks [get_property $pin clocks]
    if {![llength $clocks] || [get_full_name [lindex $clocks 0]] ne "core_clk"} continue
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend values $arrival
    }
  }
  lsort -real $values
}

proc routed_skew_report {label} {
  set values [core_clock_arrivals]
  set skew [expr {[lindex $values end] - [lindex $values 0]}]
  puts [format "routed skew %s: %d clock pins, %.1f to %.1f ps, skew %.1f ps, %.1f ps to the target" $label \
    [llength $values] [lindex $values 0] [lindex $values end] $skew [expr {$::env(CLOCK_SKEW_TARGET) - $skew}]]
  return $skew
}

# the check, and the trim where the skew keeps less than the guard; returns 1 after a trim
proc routed_skew_trim {label} {
  set skew [routed_skew_report $label]
  if {$::env(CLOCK_SKEW_TARGET) - $skew >= $::env(CLOCK_SKEW_GUARD)} {
    return 0
  }
  set ::clock_trim_routed 1
  source $::env(FLOW_DIR)/macro_trim.tcl
  unset ::clock_trim_routed
  routed_skew_report "$label, trimmed"
  return 1
}
