set out $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set database $::env(VIEWS_DATABASE)
regexp {^(\d)_} [file tail $database] -> stage

read_db $database
foreach library $::env(VIEWS_LIBERTY) {
  read_liberty $library
}

if {$stage >= 4} {
  set ::clock_tree_built 1
}
read_sdc $::env(VIEWS_SDC)
read_spef $out/ventnor_ila.spef
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}

# the model counts source latency into every arc, and the chip brings its own
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ventnor_ila_$corner -cell_name ventnor_ila $out/ventnor_ila_$corner.lib
