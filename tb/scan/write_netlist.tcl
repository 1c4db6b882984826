# Netlist from a database

# read the views as the flow does
source flow/scripts/read_lefs.tcl
read_db $::env(DATABASE)
write_verilog $::env(NETLIST)
