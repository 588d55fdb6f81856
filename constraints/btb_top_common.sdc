# ==============================================================================
# btb_top_common.sdc : btb_top constraints shared by every mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Test mode is tied for the whole mode
set_case_analysis $test_mode_value [get_ports test_mode]
# Scan enable is tied low for capture and high for shift
set_case_analysis $scan_enable_value [get_ports scan_enable]

# ------------------------------------------------------------------------------
# Ports and derates
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The region arrays have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ------------------------------------------------------------------------------
# Fetch and prediction, north edge
# ------------------------------------------------------------------------------

set fetch_inputs [get_ports {fetch_valid fetch_address[*]}]
set_input_delay {*}$outside -max 500 $fetch_inputs
set_input_delay {*}$outside -min 0   $fetch_inputs

set_input_delay {*}$outside -max 500 [get_ports predict_ready]
set_input_delay {*}$outside -min 0   [get_ports predict_ready]

set_input_delay {*}$outside -max 500 [get_ports rst_n]
set_input_delay {*}$outside -min 0   [get_ports rst_n]

set north_outputs [get_ports {fetch_ready predict_valid predict_start[*] predict_taken predict_end[*] predict_type[*] predict_target[*]}]
set_output_delay {*}$outside -max 450 $north_outputs
set_output_delay {*}$outside -min 0   $north_outputs

# ------------------------------------------------------------------------------
# Refill, snoop and test, south edge
# ------------------------------------------------------------------------------

set refill_inputs [get_ports {refill_valid refill_kind refill_line[*] refill_start[*] refill_branch_*}]
set_input_delay {*}$outside -max 610 $refill_inputs
set_input_delay {*}$outside -min 0   $refill_inputs

set snoop_inputs [get_ports {snoop_valid snoop_line[*] snoop_mask[*]}]
set_input_delay {*}$outside -max 560 $snoop_inputs
set_input_delay {*}$outside -min 0   $snoop_inputs

set test_inputs [get_ports {scan_enable test_mode scan_in[*]}]
set_input_delay {*}$outside -max 500 $test_inputs
set_input_delay {*}$outside -min 0   $test_inputs

set south_outputs [get_ports {refill_ready snoop_ready scan_out[*]}]
set_output_delay {*}$outside -max 450 $south_outputs
set_output_delay {*}$outside -min 0   $south_outputs
