# laypnr's own set_net_routing keeps the clock trunks on M6 and M7 in both routers; the platform's
# set_routing_layers -clock reaches the global router only
source $::env(FLOW_DIR)/cells.tcl
set trunk [clock_trunk_nets]
set_net_routing -layers M6-M7 [lmap net $trunk { $net getName }]
puts "clock trunks: [llength $trunk] nets on M6 and M7"
