# =============================================================================
# btb_way_func.sdc : functional mode of btb_way
# =============================================================================

set clock_period 1111

# -----------------------------------------------------------------------------
# Mode straps
# -----------------------------------------------------------------------------

# Test straps are held off for the whole of functional operation
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]

# Chain inputs reach only scan data pins, which are not selected while
# scan_enable is 0, so they carry no functional path
set_case_analysis 0 [get_ports scan_in*]

source [file join [file dirname [info script]] btb_way_common.sdc]

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Chain outputs leave from registers as the results do, so they take the
# result budget and the stitched chains stay timed in this mode too
set_output_delay {*}$outside -max 928 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]
