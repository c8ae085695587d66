# Metal-only ECO of release 2.2, last step. Reads the spliced layout, checks the changed nets' wiring and the
# router's rules on the whole block, and writes the database that the finishing stages take. It stands with
# the tool files because it checks the wiring with laypnr's own check_wiring.
set out_dir $::env(ECO_OUT_DIR)

source $::env(FLOW_DIR)/eco_metal_lefs.tcl
read_def $out_dir/eco_final.def

set opens [check_wiring -verbose]
if {$opens > 0} {
  puts "eco_metal_load: error: $opens wiring faults"
  exit 1
}
detailed_route -check_only -output_drc $out_dir/eco_final_drc.rpt
write_db $::env(ECO_DB)
