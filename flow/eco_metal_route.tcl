# Metal-only ECO of release 2.2, router step. A scratch session reads the connected layout as DEF, turns the
# wiring of every net that did not change into fixed special wiring, and routes the changed nets alone on M1
# to M4. The detailed router moves sound regular wires to make way, so nothing else may stay regular.
set out_dir $::env(ECO_OUT_DIR)

source $::env(FLOW_DIR)/eco_metal_lefs.tcl
read_def $out_dir/eco_connect.def
set block [ord::get_db_block]

set changed {}
set list [open $out_dir/eco_nets.txt]
foreach line [split [read $list] \n] {
  if {[llength $line]} {
    lappend changed [lindex $line 0]
  }
}
close $list

# held wiring as special shapes, vias as the boxes of their layers
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
set boxes 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[$net getName] in $changed} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set origin_x [expr {[$shape xMin] - [[$via getBBox] xMin]}]
      set origin_y [expr {[$shape yMin] - [[$via getBBox] yMin]}]
      foreach via_box [$via getBoxes] {
        odb::dbSBox_create $swire [$via_box getTechLayer] \
          [expr {$origin_x + [$via_box xMin]}] [expr {$origin_y + [$via_box yMin]}] \
          [expr {$origin_x + [$via_box xMax]}] [expr {$origin_y + [$via_box yMax]}] NONE
        incr boxes
      }
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      incr boxes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco_metal_route: $held nets held as $boxes special shapes, [llength $changed] nets to route"

# changed nets on M1 to M4 alone
set_routing_layers -signal M2-M4
global_route
detailed_route -bottom_routing_layer M1 -top_routing_layer M4 -output_drc $out_dir/eco_route_drc.rpt
write_def $out_dir/eco_routed.def
