# =============================================================================
# btb_way_shift.sdc : scan shift mode of btb_way
# =============================================================================

set clock_period 10000

# -----------------------------------------------------------------------------
# Mode straps
# -----------------------------------------------------------------------------

# Shift holds every chain in its scan path
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_enable]

source [file join [file dirname [info script]] btb_way_common.sdc]

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Half of the test period each way, from and to the top's scan pins
set_input_delay  {*}$outside -max 5000 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0    [get_ports scan_in*]
set_output_delay {*}$outside -max 5000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0    [get_ports scan_out*]
