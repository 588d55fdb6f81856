# =============================================================================
# flat_timing_fast_clock.sdc : top func mode at 1.25 GHz
# =============================================================================

# Deliberate fault: the core clock at 800 ps instead of 1111 ps, with the
# ports left unconstrained. Flat setup at SS and the redirect loop must fail.
set clock_period      800
set test_mode_value   0
set scan_enable_value 0

source [file join [file dirname [info script]] .. .. constraints btb_top_common.sdc]
