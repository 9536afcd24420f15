# the routed design takes on the logic of a new netlist: registers, macros
# and ports pair by name, gates that still compute a needed signal stay, and
# the new gates stand near their loads until they are legalized
proc take_netlist {netlist} {
    set changed [update_netlist $netlist]
    puts "eco: $changed nets have other pins"
    return $changed
}
