set out $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set database $::env(VIEWS_DATABASE)
regexp {^(\d)_} [file tail $database] -> stage

read_db $database
foreach library $::env(VIEWS_LIBERTY) {
  read_liberty $library
}

# parasitics
# Via resistance comes from the database, where the flow put the kit's values; the extraction rules have
# none. Timing sees an extraction only once the SPEF is read back. Before routing the file holds the
# placement estimate.
if {$stage >= 5} {
  set top [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "CUT" || [$layer getLowerLayer] eq "NULL"} continue
    set level [[$layer getLowerLayer] getRoutingLevel]
    if {$level >= 1 && $level < $top && [$layer getResistance] <= 0} {
      error "views: [$layer getName] has no resistance in the database"
    }
  }
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
  write_spef $out/ventnor_ila_$corner.spef
} else {
  source $::env(VIEWS_PLATFORM)/setRC.tcl
  estimate_parasitics -placement -spef_file $out/ventnor_ila_$corner.spef
}
read_spef $out/ventnor_ila_$corner.spef

# functional constraints; the model sets its own port delays, so the budgets count from the port's clock
proc at_mean_arrival {clock} {
  list -clock $clock
}
if {$stage >= 4} {
  set ::clock_tree_built 1
}
read_sdc $::env(VIEWS_WORK)/func.sdc
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}

write_timing_model -library_name ventnor_ila_$corner -cell_name ventnor_ila $out/ventnor_ila_$corner.lib

# clock arrivals
# The hand-off constraints take the mean early and late arrival at the registers, derated as in sign-off.
# The spread at the registers and at the macro clock pins is given without the derates.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [[$inst getMaster] getName]
  }
}
set macros [lsort -unique $macros]
set clocks [lmap clock [all_clocks] {get_full_name $clock}]

proc clock_pins {clock kind} {
  if {$kind eq "registers"} {
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      if {[get_property [get_cells -of_objects $pin] ref_name] ni $::macros} {
        lappend pins $pin
      }
    }
    return $pins
  }
  set pins {}
  foreach master $::macros {
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $master"]] {
      if {[get_property $pin is_clock]
          && $clock in [lmap source [get_property $pin clocks] {get_full_name $source}]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

set file [open $::env(VIEWS_WORK)/clocks_$corner.txt w]
foreach clock $clocks {
  set pins [clock_pins $clock registers]
  if {![llength $pins]} {
    error "views: no register on $clock"
  }
  set early [lmap pin $pins {get_property $pin arrival_min_rise}]
  set late [lmap pin $pins {get_property $pin arrival_max_rise}]
  puts $file [format "insertion %s %.2f %.2f" $clock [mean $early] [mean $late]]
}

set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach clock $clocks {
  foreach kind {registers macros} {
    set times [lmap pin [clock_pins $clock $kind] {get_property $pin arrival_max_rise}]
    if {[llength $times]} {
      puts $file [format "%s %s %d %.2f %.2f %.2f" $kind $clock [llength $times] \
        [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times]]
    }
  }
}
close $file
