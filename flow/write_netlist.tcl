# ============================================================================
# write_netlist.tcl : logic netlist of a layout database
# ============================================================================

read_db $::env(ODB_FILE)

# Taps, end caps and fill carry no logic
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(VERILOG_FILE)
