# Spare cells for later metal-only changes (section Spare cells of the specification). Clusters stand on
# a grid of bins over the core. A bin in which global placement put at least spare_min_registers
# registers gets one cluster, and one more for each spare_registers_per_cluster registers. Its clusters
# stand around the centre of its registers, off the macros. Every input of a spare is tied
# low by a tie cell of its own cluster and no output is connected. A spare flop's clock pin joins
# core_clk, so that the tree builder hangs it on a leaf like any register; it becomes dont_touch once the
# tree is built (spare_flops_dont_touch), because the builder moves every sink. The other cells and the
# tie nets are dont_touch from here on.

set ::spare_bin 20.0
set ::spare_registers_per_cluster 400
set ::spare_min_registers 40
set ::spare_tie_loads 8
set ::spare_kinds {
  inv INVx2_ASAP7_75t_R 8
  nand NAND2x1_ASAP7_75t_R 6
  nor NOR2x1_ASAP7_75t_R 2
  aoi AO22x1_ASAP7_75t_R 2
  xor XOR2x1_ASAP7_75t_R 1
  dff DFFHQNx1_ASAP7_75t_R 1
  sdff SDFHx1_ASAP7_75t_R 1
  tiehi TIEHIx1_ASAP7_75t_R 1
}
set ::spare_tie_master TIELOx1_ASAP7_75t_R

proc spare_is_register {master} {
  regexp {^(DFF|SDF)} [$master getName]
}

# free area of each bin, in dbu squared, after the macros and their halo
proc spare_bins {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set step [ord::microns_to_dbu $::spare_bin]
  set halo [ord::microns_to_dbu 1.0]
  set ::spare_columns [expr {int(ceil(double([$core xMax] - [$core xMin]) / $step))}]
  set ::spare_rows [expr {int(ceil(double([$core yMax] - [$core yMin]) / $step))}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set bins {}
  for {set column 0} {$column < $::spare_columns} {incr column} {
    for {set row 0} {$row < $::spare_rows} {incr row} {
      set x0 [expr {[$core xMin] + $column * $step}]
      set y0 [expr {[$core yMin] + $row * $step}]
      set x1 [expr {min([$core xMax], $x0 + $step)}]
      set y1 [expr {min([$core yMax], $y0 + $step)}]
      set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
      set free $area
      foreach macro $macros {
        lassign $macro mx0 my0 mx1 my1
        set width [expr {min($x1, $mx1) - max($x0, $mx0)}]
        set height [expr {min($y1, $my1) - max($y0, $my0)}]
        if {$width > 0 && $height > 0} {
          set free [expr {$free - double($width) * $height}]
        }
      }
      lappend bins [list $column $row $x0 $y0 $x1 $y1 [expr {max(0.0, $free / $area)}]]
    }
  }
  list $bins $macros
}

proc spare_inside_macro {x y macros} {
  foreach macro $macros {
    lassign $macro mx0 my0 mx1 my1
    if {$x >= $mx0 && $x <= $mx1 && $y >= $my0 && $y <= $my1} {
      return 1
    }
  }
  return 0
}

# clusters with their bin and place, from the registers' global placement
proc spare_clusters {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set step [ord::microns_to_dbu $::spare_bin]
  lassign [spare_bins] bins macros
  set registers [dict create]
  foreach inst [$block getInsts] {
    if {![spare_is_register [$inst getMaster]] || [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set column [expr {min($::spare_columns - 1, ($x - [$core xMin]) / $step)}]
    set row [expr {min($::spare_rows - 1, ($y - [$core yMin]) / $step)}]
    dict lappend registers "$column $row" [list $x $y]
  }
  set clusters {}
  foreach bin $bins {
    lassign $bin column row x0 y0 x1 y1 free
    set points {}
    if {[dict exists $registers "$column $row"]} {
      set points [dict get $registers "$column $row"]
    }
    if {[llength $points] < $::spare_min_registers} continue
    set count [expr {1 + [llength $points] / $::spare_registers_per_cluster}]
    set sx 0.0
    set sy 0.0
    foreach point $points {
      lassign $point x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set cx [expr {int($sx / [llength $points])}]
    set cy [expr {int($sy / [llength $points])}]
    # further clusters of one bin stand apart by a quarter of the bin, around the first
    set offsets {{0 0} {1 0} {-1 0} {0 1} {0 -1} {1 1} {-1 -1} {1 -1} {-1 1}}
    set placed 0
    foreach offset $offsets {
      if {$placed == $count} break
      lassign $offset dx dy
      set x [expr {max($x0, min($x1 - 1, $cx + $dx * $step / 4))}]
      set y [expr {max($y0, min($y1 - 1, $cy + $dy * $step / 4))}]
      if {[spare_inside_macro $x $y $macros]} continue
      lappend clusters [list $column $row $x $y [llength $points]]
      incr placed
    }
  }
  return $clusters
}

proc spare_create {name master_name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# one cluster: its cells in rows of 4 um around its place, each input on a tie cell with at most
# spare_tie_loads loads
proc spare_cluster {index x y} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set cells {}
  foreach {kind master count} $::spare_kinds {
    for {set n 0} {$n < $count} {incr n} {
      lappend cells [list ${kind}_$n $master]
    }
  }
  set inputs {}
  set created {}
  set offset 0
  set line 0
  foreach cell $cells {
    lassign $cell suffix master_name
    set inst [spare_create spare_${index}_$suffix $master_name [expr {$x + $offset}] [expr {$y + $line * $row_height}]]
    lappend created $inst
    set offset [expr {$offset + [[$inst getMaster] getWidth] + 2 * $site}]
    if {$offset > [ord::microns_to_dbu 4.0]} {
      set offset 0
      incr line
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $::spare_clock_net
      } elseif {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
  }
  set ties 0
  for {set first 0} {$first < [llength $inputs]} {incr first $::spare_tie_loads} {
    set tie [spare_create spare_${index}_tielo_$ties $::spare_tie_master [expr {$x + $offset}] [expr {$y + $line * $row_height}]]
    lappend created $tie
    set offset [expr {$offset + [[$tie getMaster] getWidth] + $site}]
    set net [odb::dbNet_create $block spare_${index}_low_$ties]
    lappend ::spare_nets $net
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach iterm [lrange $inputs $first [expr {$first + $::spare_tie_loads - 1}]] {
      $iterm connect $net
    }
    incr ties
  }

  # the cells grow right and up from the place, so the cluster is moved back to have its middle there
  set sx 0
  set sy 0
  foreach inst $created {
    lassign [$inst getLocation] ix iy
    set sx [expr {$sx + $ix + [[$inst getMaster] getWidth] / 2}]
    set sy [expr {$sy + $iy + $row_height / 2}]
  }
  set dx [expr {$x - $sx / [llength $created]}]
  set dy [expr {($y - $sy / [llength $created]) / $row_height * $row_height}]
  foreach inst $created {
    lassign [$inst getLocation] ix iy
    $inst setLocation [expr {$ix + $dx}] [expr {$iy + $dy}]
  }
  return $created
}

proc place_spares {} {
  set clusters [spare_clusters]
  set ::spare_nets {}
  set ::spare_clock_net [[[ord::get_db_block] findBTerm core_clk] getNet]
  set spares {}
  set index 0
  set cells 0
  set area 0.0
  foreach cluster $clusters {
    lassign $cluster column row x y registers
    foreach inst [spare_cluster $index $x $y] {
      lappend spares $inst
      set master [$inst getMaster]
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
      incr cells
    }
    incr index
  }
  # supplies first: a dont_touch cell takes no new connection
  global_connect
  foreach inst $spares {
    if {![spare_is_register [$inst getMaster]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net $::spare_nets {
    $net setDoNotTouch 1
  }
  puts [format "spares: %d clusters, %d cells, %.1f um2" [llength $clusters] $cells $area]
}

proc spare_flops_dont_touch {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [spare_is_register [$inst getMaster]]} {
      $inst setDoNotTouch 1
      incr count
    }
  }
  puts "spares: $count flops dont_touch"
}

# a spare that no change has used: every input but the clock on a tie cell of the pool, no output loaded
proc unused_spare {inst} {
  if {![string match spare_* [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} || [[$iterm getMTerm] getName] eq "CLK"} continue
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [string match TIE* [[$inst getMaster] getName]]} {
        foreach load [$net getITerms] {
          if {$load ne $iterm && ![string match spare_* [[$load getInst] getName]]} {
            return 0
          }
        }
      } elseif {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        return 0
      }
      continue
    }
    if {$net eq "NULL"} {
      return 0
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq "" || ![string match spare_*_tielo_* [[$driver getInst] getName]]} {
      return 0
    }
  }
  return 1
}
