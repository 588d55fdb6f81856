# =============================================================================
# btb_top_shift.sdc : btb_top scan shift at 100 MHz
# =============================================================================

set clock_period      10000
set test_mode_value   1
set scan_enable_value 1

source [file join [file dirname [info script]] btb_top_common.sdc]

# -----------------------------------------------------------------------------
# Tester ports
# -----------------------------------------------------------------------------

# The tester drives and samples every port at half the test period. The
# reset is an ordinary synchronous input here, since test_mode bypasses the
# synchronizer.
set_input_delay  {*}$outside -max 5000 [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0    [all_inputs -no_clocks]
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]

# -----------------------------------------------------------------------------
# Reset synchronizer
# -----------------------------------------------------------------------------

# test_mode selects rst_n over the synchronizer, whose two stages are not
# scanned, so nothing reads what stage1 captures in this mode. Its hold
# check from rst_n is cut, and its setup stays on the tester's budget.
set_false_path -hold -from [get_ports rst_n] -to [get_pins {u_reset.u_sync.stage1*/D}]
