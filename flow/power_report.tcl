# the block's power at the typical corner with a given activity, by the flow's own report
set platform $::env(PLATFORM_DIR)

foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_TT_nldm_*]] {
  if {[regexp {asap7sc7p5t_(AO|INVBUF|OA|SEQ|SIMPLE)_(L|R|SL)VT_} [file tail $library]]} {
    read_liberty $library
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_db $::env(POWER_DB)

set ::clock_tree_built 1
source constraints/ventnor_ila_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(POWER_SPEF)

set_cmd_units -time ns

# The activity file sets each pin and port as the workload simulation saw it, in transitions a second
# through a command of the static timer that this tool lacks.
namespace eval ::so {}
namespace eval ::sta {
  proc set_power_pin_activity {pin density duty} {
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
  }
  proc set_power_input_port_activity {port density duty} {
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
  }
}
source $::env(POWER_ACTIVITY)

report_power -digits 3 > $::env(POWER_OUT)
report_power -digits 3
