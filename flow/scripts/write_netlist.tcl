read_db $::env(ODB_FILE)

# Taps, fillers and decaps have no function and no simulation model.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_FILE)
