# ==============================================================================
# btb_top_capture.sdc : btb_top scan capture at 100 MHz
# ==============================================================================

set clock_period      10000
set test_mode_value   1
set scan_enable_value 0

source [file join [file dirname [info script]] btb_top_common.sdc]
