# ============================================================================
# write_netlist.tcl
# Writes the Verilog netlist of a layout database
# ============================================================================

read_db $::env(ODB_FILE)
write_verilog $::env(NETLIST_FILE)
