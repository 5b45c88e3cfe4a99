# Netlist of a database

# Inputs come from the environment: ANTHEM_ODB (database) and ANTHEM_NETLIST
# (Verilog to write).
read_db $::env(ANTHEM_ODB)
write_verilog $::env(ANTHEM_NETLIST)
puts "wrote $::env(ANTHEM_NETLIST)"
