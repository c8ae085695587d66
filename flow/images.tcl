set layout $::env(IMAGE_LAYOUT)
set reports $::env(IMAGE_DIR)
set platform $::env(FLOW_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_def $layout
set name [file rootname [file tail $layout]]
if {[info exists ::env(IMAGE_NAME)]} {
  set name $::env(IMAGE_NAME)
}

# cells and macros, without wires; the routed view adds the clock wiring on M6 and M7
set hidden {}
foreach layer {M1 M2 M3 M4 M5} {
  lappend hidden -display_option [list Layers/$layer false]
}
if {[info exists ::env(IMAGE_CLOCKS)]} {
  foreach kind {Signal Power Ground} {
    lappend hidden -display_option [list Nets/$kind false]
  }
  lappend hidden -display_option [list "Instances/Physical/Fill cell" false]
} else {
  foreach layer {M6 M7 M8 M9} {
    lappend hidden -display_option [list Layers/$layer false]
  }
}
save_image -resolution 0.25 {*}$hidden $reports/$name.png
