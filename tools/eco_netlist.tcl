# Netlist change of the ECO stage (flow/eco.tcl sources it as ECO_NETLIST_TCL). laypnr's update_netlist pairs
# registers, blocks, clock gates and ports by name, proves which signals of the database stay, copies in the
# gates that the changed registers need and removes those that then drive nothing. Its ECO-0020 to ECO-0023
# lines count what it did.
set changed_nets [update_netlist $::eco_netlist]
puts "eco: update_netlist changed the pins of $changed_nets nets"
