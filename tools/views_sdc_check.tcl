read_verilog $::env(VIEWS_DIR)/ventnor_ila.v
foreach library $::env(VIEWS_LIBERTY) {
  read_liberty $library
}
link_design ventnor_ila

puts "views: reading $::env(VIEWS_SDC)"
read_sdc $::env(VIEWS_SDC)
puts "views: read $::env(VIEWS_SDC)"

# for the record: the reset pins are bounded by a maximum delay alone, as in sign-off
check_setup -verbose
