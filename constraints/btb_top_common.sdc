# =============================================================================
# btb_top_common.sdc : clock, drivers and derates of btb_top
# =============================================================================

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Test mode is tied for the whole mode
set_case_analysis $test_mode_value [get_ports test_mode]
# Scan enable is tied low for capture and high for shift
set_case_analysis $scan_enable_value [get_ports scan_enable]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The region arrays have a typical view only, so their delays and their
# setup and hold times carry 10% (specification, section 10.2)
set region_arrays [get_lib_cells */fakeram7_256x32]
set_timing_derate -early -cell_delay 0.90 $region_arrays
set_timing_derate -late  -cell_delay 1.10 $region_arrays
set_timing_derate -early -cell_check 1.10 $region_arrays
set_timing_derate -late  -cell_check 1.10 $region_arrays

# -----------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the registers
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
