# ============================================================================
# write_netlist.tcl : Verilog netlist of one stage database
# ============================================================================

read_db $::env(NETLIST_ODB)
write_verilog $::env(NETLIST_FILE)
