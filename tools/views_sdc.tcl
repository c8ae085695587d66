set corner $::env(VIEWS_CORNER)

read_verilog $::env(VIEWS_DIR)/ventnor_ila.v
foreach library $::env(VIEWS_LIBERTY) {
  read_liberty $library
}
link_design ventnor_ila

set file [open $::env(VIEWS_WORK)/clocks_$corner.txt]
set insertion {}
foreach line [split [read $file] "\n"] {
  if {[lindex $line 0] eq "insertion"} {
    dict set insertion [lindex $line 1] [lrange $line 2 3]
  }
}
close $file

# Port budgets count from the mean clock arrival at the block's registers, which a chip cannot name. Each
# clock gets a virtual twin that stands for the chip's registers beside the block, balanced to the
# block's own: its source latency is the block's insertion delay at this corner, early and late as
# derated, and the budgets refer to it. The twin needs its clock's uncertainty, which no command reads
# back, so set_clock_uncertainty is recorded on its way.
rename set_clock_uncertainty views_set_clock_uncertainty
set uncertainty {}
proc set_clock_uncertainty {args} {
  lappend ::uncertainty $args
  uplevel 1 [list views_set_clock_uncertainty {*}$args]
}

proc at_mean_arrival {clock} {
  set twin ${clock}_io
  if {![llength [get_clocks -quiet $twin]]} {
    if {![dict exists $::insertion $clock]} {
      error "views: no insertion delay of $clock at $::corner"
    }
    set master [get_clocks $clock]
    create_clock -name $twin -period [get_property $master period]
    lassign [dict get $::insertion $clock] early late
    set_clock_latency -source -early $early [get_clocks $twin]
    set_clock_latency -source -late $late [get_clocks $twin]
    foreach command $::uncertainty {
      if {[lsearch -exact [get_clocks -quiet [lindex $command end]] $master] >= 0} {
        views_set_clock_uncertainty {*}[lrange $command 0 end-1] [get_clocks $twin]
      }
    }
  }
  list -clock $twin
}

read_sdc $::env(VIEWS_WORK)/$::env(VIEWS_MODE).sdc
set_propagated_clock [get_clocks [dict keys $insertion]]
write_sdc -digits 3 $::env(VIEWS_SDC)
