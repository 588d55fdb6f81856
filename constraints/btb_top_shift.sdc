# ==============================================================================
# btb_top_shift.sdc : btb_top scan shift at 100 MHz
# ==============================================================================

set clock_period      10000
set test_mode_value   1
set scan_enable_value 1

source [file join [file dirname [info script]] btb_top_common.sdc]
