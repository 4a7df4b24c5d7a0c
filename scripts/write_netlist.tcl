if {![info exists ::env(NETLIST_DB)] || ![file readable $::env(NETLIST_DB)]} {
    puts "write_netlist: FAIL NETLIST_DB must name a readable database"
    exit 1
}

read_db $::env(NETLIST_DB)
file mkdir [file dirname $::env(NETLIST_OUTPUT)]
write_verilog $::env(NETLIST_OUTPUT)
puts "write_netlist: [llength [[ord::get_db_block] getInsts]] instances written to $::env(NETLIST_OUTPUT)"
