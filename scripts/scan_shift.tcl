# =============================================================================
# scan_shift.tcl : netlist of a scanned database for simulation
# =============================================================================

read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)
