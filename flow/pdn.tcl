add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M6 and M7 straps are of minimum width on the middle one of three free tracks: a wider strap would need
# more than the minimum spacing to the chip's wires on the reserved tracks. VDD and VSS alternate every
# four groups.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]

proc strap_offset {layer core_edge} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 1] origin lines step
  } else {
    lassign [$grid getGridPatternX 1] origin lines step
  }
  set track [expr {$origin + int(ceil(double($core_edge - $origin) / $step)) * $step}]
  list [expr {double($track - [$layer getWidth] / 2 - $core_edge) / [$block getDbUnitsPerMicron]}] \
    [expr {double($step) / [$block getDbUnitsPerMicron]}]
}

lassign [strap_offset M6 [$core yMin]] m6_offset group
lassign [strap_offset M7 [$core xMin]] m7_offset group

define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.032 -spacing [expr {4 * $group - 0.032}] -pitch [expr {8 * $group}] -offset $m6_offset -snap_to_grid
add_pdn_stripe -grid top -layer M7 -width 0.032 -spacing [expr {4 * $group - 0.032}] -pitch [expr {8 * $group}] -offset $m7_offset -snap_to_grid
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# Macros: M5 straps of their own, placed from the macro's edge, so that none lands half on the end of
# an M4 supply pin, where pdngen leaves the crossing without a via. The halo reaches sideways only. The
# register files stand in pairs 0.192 um apart, and a halo above and below cut each one's straps 0.9 um
# short of the other, which left the pins along the gap without a via.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} -halo {1.0 0.0 1.0 0.0} -default
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}

