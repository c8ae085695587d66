# hold endpoints and buffers by class on one database, in one mode, at the fast corner
set platform $::env(PLATFORM_DIR)

define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${process}_nldm_*]] {
    if {[regexp {asap7sc7p5t_(AO|INVBUF|OA|SEQ|SIMPLE)_(L|R|SL)VT_} [file tail $library]]} {
      read_liberty -corner $corner $library
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x32.lib
}
read_db $::env(HOLD_DB)

set ::clock_tree_built 1
source $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {$::env(HOLD_PARASITICS) eq "extract"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(HOLD_OUT).spef
  read_spef $::env(HOLD_OUT).spef
} else {
  estimate_parasitics -$::env(HOLD_PARASITICS)
}

source $::env(FLOW_DIR)/hold_classes.tcl
write_hold_classes $::env(HOLD_OUT) fast $::env(HOLD_MARGIN) 1
puts [exec cat $::env(HOLD_OUT)]
