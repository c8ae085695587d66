lassign $argv netlist reports sdc
set sources [lrange $argv 3 end]
set platform $::env(PLATFORM_DIR)
set lib $platform/lib/NLDM

set_thread_count $::env(SYNTH_THREADS)

# slow corner, all three threshold voltages, macros last
set libraries {}
foreach vt {LVT RVT SLVT} {
  lappend libraries {*}[glob $lib/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]
}
lappend libraries $lib/fakeregfile_128x64.lib $lib/fakeram7_256x32.lib
read_liberty $libraries
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library [glob $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef]
read_lef -library [list $platform/lef/fakeregfile_128x64.lef $platform/lef/fakeram7_256x32.lef]
source $platform/setRC.tcl

# DFFHQx4 and DFFLQx4 have no scan twin, and no scan flop has a set or clear pin. The scan flops
# themselves come in after the floorplan, by swapping masters.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* DFFASRHQN* ICGx*}

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# registers stay as written, holding the true value, so that sign-off's RTL check and the equivalence
# check can pair them by name. Registers that are constant or equal to another from reset on go, since they
# serve no function: 247 bits on release 3.0's sources, most of them in the tiles' adder trees and the
# interpolator.
set_register_policy keep
set_design_rules -same_polarity

read_rtl -top ventnor_ila -ignore_assertions $sources
read_sdc -read_dir /opt/signoff $sdc

# High effort keeps the better of two builds; on release 3.0's sources it gave 2,861 fewer cells and 205 um2
# less area than medium, for 20 s against 8 s.
synthesize -effort high -stages $reports/stages
report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
write_netlist $netlist
