# hold endpoints and hold buffers by the kind of path they sit on

# the clock branch of every register and macro: the tap, gate or macro buffer above it
proc hold_branch_map {} {
  set block [ord::get_db_block]
  set branch [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match clock_tap_* $name] || [string match clock_macro_* $name] || [string match ICG* $master]} {
      set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      set queue [list [$output getNet]]
      while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} continue
          set load [$iterm getInst]
          set load_master [$load getMaster]
          if {[regexp {^(BUF|INV|HB)} [$load_master getName]]} {
            set next [$load findITerm Y]
            if {[$next getNet] ne "NULL"} {
              lappend queue [$next getNet]
            }
          } elseif {![string match ICG* [$load_master getName]]} {
            dict set branch [$load getName] $name
          }
        }
      }
    }
  }
  return $branch
}

proc hold_is_macro {inst} {
  [$inst getMaster] isBlock
}

# kind of a path from a start instance (or "" for a port) to an end pin
proc hold_class {branch start end_inst end_pin start_port end_port} {
  if {$end_port} {
    return "output port"
  }
  if {[hold_is_macro $end_inst]} {
    return "macro input"
  }
  set end_name [$end_inst getName]
  set end_master [[$end_inst getMaster] getName]
  if {[string match ICG* $end_master]} {
    return "clock gate enable"
  }
  if {$start_port} {
    if {$end_pin eq "SI"} {
      return "scan input port"
    }
    return "input port"
  }
  set start_name [$start getName]
  if {[string match *sync* $end_name] || [string match *sync* $start_name]} {
    if {[string match *reset* $end_name] || [string match *reset* $start_name]} {
      return "reset synchronizer"
    }
    return "bridge crossing"
  }
  if {$end_pin eq "SI"} {
    set from [expr {[dict exists $branch $start_name] ? [dict get $branch $start_name] : "?"}]
    set to [expr {[dict exists $branch $end_name] ? [dict get $branch $end_name] : "?"}]
    if {$from eq $to} {
      return "scan link in a branch"
    }
    return "scan link across branches"
  }
  if {[hold_is_macro $start]} {
    return "macro output"
  }
  return "functional"
}

# the register, macro or port that a hold buffer's input comes from, through any logic between
proc hold_chain_source {inst} {
  set queue [list [[$inst findITerm A] getNet]]
  set seen [dict create]
  while {[llength $queue] && [dict size $seen] < 256} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {[llength [$net getBTerms]]} {
      return [list port [$net getName]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} continue
    set source [$driver getInst]
    if {[hold_is_register [$source getMaster]]} {
      return [list inst $source]
    }
    foreach input [$source getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend queue [$input getNet]
      }
    }
  }
  return [list none ""]
}

# the first register, macro or port input found below a hold buffer, through any logic between
proc hold_is_register {master} {
  expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]}
}

proc hold_chain_sink {inst} {
  set queue [list [[$inst findITerm Y] getNet]]
  set seen [dict create]
  while {[llength $queue] && [dict size $seen] < 256} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {[llength [$net getBTerms]]} {
      return [list port [$net getName]]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[hold_is_register [$load getMaster]]} {
        return [list pin $iterm]
      }
      foreach output [$load getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [list none ""]
}

# the class of the worst hold path through each hold buffer, where timing is loaded
proc hold_buffer_path_class {branch inst corner} {
  set block [ord::get_db_block]
  set path_end [lindex [find_timing_paths -path_delay min -corner $corner -through [get_pins [$inst getName]/Y] \
    -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path_end eq ""} {
    return ""
  }
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set start_port [get_property $start is_port]
  set end_port [get_property $end is_port]
  set start_inst [expr {$start_port ? "" : [$block findInst [get_full_name [get_property $start instance]]]}]
  if {$end_port} {
    return [hold_class $branch $start_inst "" "" $start_port 1]
  }
  set end_inst [$block findInst [get_full_name [get_property $end instance]]]
  hold_class $branch $start_inst $end_inst [get_name [get_property $end liberty_port]] $start_port 0
}

# hold buffers by class, with their cell area
proc hold_buffer_classes {branch {corner ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set counts [dict create]
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set class ""
    if {$corner ne ""} {
      set class [hold_buffer_path_class $branch $inst $corner]
    }
    lassign [hold_chain_source $inst] source_kind source
    lassign [hold_chain_sink $inst] sink_kind sink
    if {$class ne ""} {
    } elseif {$source_kind eq "none"} {
      set class "unknown"
    } elseif {$sink_kind eq "pin"} {
      set class [hold_class $branch $source [$sink getInst] [[$sink getMTerm] getName] \
        [expr {$source_kind eq "port"}] 0]
    } elseif {$sink_kind eq "port"} {
      set class "output port"
    } else {
      set class "unknown"
    }
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict update counts $class entry {
      if {![info exists entry]} {
        set entry {0 0.0}
      }
      lassign $entry count sum
      set entry [list [incr count] [expr {$sum + $area}]]
    }
  }
  return $counts
}

# hold endpoints at one corner: count under zero and under the margin, and the worst slack, by class
proc hold_endpoint_classes {branch corner margin_ps} {
  set block [ord::get_db_block]
  set classes [dict create]
  set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $margin_ps -sort_by_slack]
  foreach path_end $paths {
    set slack [get_property $path_end slack]
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set start_port [get_property $start is_port]
    set end_port [get_property $end is_port]
    set start_inst ""
    if {!$start_port} {
      set start_inst [$block findInst [get_full_name [get_property $start instance]]]
    }
    set end_inst ""
    set end_pin ""
    if {!$end_port} {
      set end_inst [$block findInst [get_full_name [get_property $end instance]]]
      set end_pin [get_name [get_property $end liberty_port]]
    }
    set class [hold_class $branch $start_inst $end_inst $end_pin $start_port $end_port]
    dict update classes $class entry {
      if {![info exists entry]} {
        set entry [list 0 0 $slack]
      }
      lassign $entry below_zero below_margin worst
      if {$slack < 0} {
        incr below_zero
      }
      incr below_margin
      set entry [list $below_zero $below_margin [expr {min($worst, $slack)}]]
    }
  }
  return $classes
}

proc write_hold_classes {file corner margin_ps {by_path 0}} {
  set branch [hold_branch_map]
  set endpoints [hold_endpoint_classes $branch $corner $margin_ps]
  set buffers [hold_buffer_classes $branch [expr {$by_path ? $corner : ""}]]
  set report [open $file w]
  puts $report [format "%-28s %9s %9s %9s %8s %10s" class "below_0" "below_$margin_ps" worst_ps buffers buffer_um2]
  foreach class [lsort -unique [concat [dict keys $endpoints] [dict keys $buffers]]] {
    lassign {0 0 ""} below_zero below_margin worst
    if {[dict exists $endpoints $class]} {
      lassign [dict get $endpoints $class] below_zero below_margin worst
      set worst [format %.1f $worst]
    }
    lassign {0 0.0} count area
    if {[dict exists $buffers $class]} {
      lassign [dict get $buffers $class] count area
    }
    puts $report [format "%-28s %9d %9d %9s %8d %10.1f" $class $below_zero $below_margin \
      [expr {$worst eq "" ? "-" : $worst}] $count $area]
  }
  close $report
}
