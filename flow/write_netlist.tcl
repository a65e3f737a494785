read_db $::env(FLOW_DESIGN)

# physical-only cells have no function to compare
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(FLOW_NETLIST_OUT)
