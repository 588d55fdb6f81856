# ==============================================================================
# btb_top_func.sdc : btb_top functional mode at 900 MHz
# ==============================================================================

set clock_period      1111
set test_mode_value   0
set scan_enable_value 0

source [file join [file dirname [info script]] btb_top_common.sdc]

# ------------------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------------------

# rst_n clears the two synchronizer stages asynchronously and, with test_mode
# low, reaches nothing else. Its assertion is bounded to one period.
set_max_delay $clock_period -ignore_clock_latency -from [get_ports rst_n]
# The release is retimed by the synchronizer, so rst_n has no removal check.
set_false_path -hold -from [get_ports rst_n]
