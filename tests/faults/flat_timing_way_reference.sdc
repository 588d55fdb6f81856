# =============================================================================
# flat_timing_way_reference.sdc : port budgets from both levels' registers
# =============================================================================

# Deliberate fault: the partitions' gates, which the flat session stops
# while the top's constraints are read, are let through again before the
# func constraints place the port budgets. The budgets then count from the
# register nearest the mean over both levels, well ahead of the top's own
# mean, and the port reference must fail.
unset_disable_timing [get_pins u_way*/u_clock_gate.u_icg/CLK]

source [file join [file dirname [info script]] .. .. constraints btb_top_func.sdc]
