set database $::env(NETLIST_DB)
set netlist $::env(NETLIST_OUT)

read_db $database
file mkdir [file dirname $netlist]
write_verilog $netlist
puts "netlist: [llength [[ord::get_db_block] getInsts]] instances of $database written to $netlist"
