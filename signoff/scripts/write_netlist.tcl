# Netlist of a placed database for the scan shift run

read_db $::env(NETLIST_ODB)

# Taps and fillers have no signal pins and no simulation model
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(NETLIST_OUT)
