# Verilog netlist of a saved layout database, for gate-level checks
# The database and the netlist come from the environment (CHECK_DATABASE, CHECK_NETLIST).

read_db $::env(CHECK_DATABASE)
write_verilog -remove_cells {DECAP* FILLER* TAPCELL*} $::env(CHECK_NETLIST)
