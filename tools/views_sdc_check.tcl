read_verilog $::env(VIEWS_DIR)/ventnor_ila.v
foreach library $::env(VIEWS_LIBERTY) {
  read_liberty $library
}
link_design ventnor_ila

puts "views: reading $::env(VIEWS_SDC)"
read_sdc $::env(VIEWS_SDC)
puts "views: read $::env(VIEWS_SDC)"

# A chip session that reads these constraints alone must find every endpoint constrained, the first
# stages of the reset synchronizers included.
set listing $::env(VIEWS_SDC).unconstrained
check_setup -verbose -unconstrained_endpoints > $listing
set file [open $listing]
set unconstrained {}
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    lappend unconstrained $name
  }
}
close $file
foreach name $unconstrained {
  puts "views: unconstrained endpoint $name"
}
puts "views: [llength $unconstrained] unconstrained endpoints"
if {[llength $unconstrained]} {
  exit 1
}
