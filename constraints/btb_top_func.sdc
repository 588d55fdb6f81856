# =============================================================================
# btb_top_func.sdc : btb_top functional mode at 900 MHz
# =============================================================================

set clock_period      1111
set test_mode_value   0
set scan_enable_value 0

source [file join [file dirname [info script]] btb_top_common.sdc]

# -----------------------------------------------------------------------------
# Fetch and prediction, north edge
# -----------------------------------------------------------------------------

set fetch_inputs [get_ports {fetch_valid fetch_address[*]}]
set_input_delay {*}$outside -max 500 $fetch_inputs
set_input_delay {*}$outside -min 0   $fetch_inputs

set_input_delay {*}$outside -max 500 [get_ports predict_ready]
set_input_delay {*}$outside -min 0   [get_ports predict_ready]

set north_outputs [get_ports {fetch_ready predict_valid predict_start[*] predict_taken predict_end[*] predict_type[*] predict_target[*]}]
set_output_delay {*}$outside -max 450 $north_outputs
set_output_delay {*}$outside -min 0   $north_outputs

# -----------------------------------------------------------------------------
# Refill and snoop, south edge
# -----------------------------------------------------------------------------

set refill_inputs [get_ports {refill_valid refill_kind refill_line[*] refill_start[*] refill_branch_*}]
set_input_delay {*}$outside -max 610 $refill_inputs
set_input_delay {*}$outside -min 0   $refill_inputs

set snoop_inputs [get_ports {snoop_valid snoop_line[*] snoop_mask[*]}]
set_input_delay {*}$outside -max 560 $snoop_inputs
set_input_delay {*}$outside -min 0   $snoop_inputs

set south_outputs [get_ports {refill_ready snoop_ready}]
set_output_delay {*}$outside -max 450 $south_outputs
set_output_delay {*}$outside -min 0   $south_outputs

# -----------------------------------------------------------------------------
# Scan chains, south edge
# -----------------------------------------------------------------------------

# Chain inputs reach only scan data pins, which are not selected while
# scan_enable is 0, so they carry no functional path
set_case_analysis 0 [get_ports scan_in[*]]

# Chain outputs leave from partition and top registers and take the budget
# of the other south outputs, so the chains stay timed in this mode
set_output_delay {*}$outside -max 450 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0   [get_ports scan_out[*]]

# -----------------------------------------------------------------------------
# Reset
# -----------------------------------------------------------------------------

# rst_n is asynchronous and, with test_mode low, reaches only the first
# synchronizer stage. Its path there is bounded to one period. The bound
# leaves the capture clock's latency out, so the input delay counts from
# the clock source rather than from the registers' mean arrival.
set_input_delay -clock clk -max 500 [get_ports rst_n]
set_input_delay -clock clk -min 0   [get_ports rst_n]
set_max_delay $clock_period -ignore_clock_latency -from [get_ports rst_n]
# Both edges are retimed by the synchronizer, so rst_n has no hold check
set_false_path -hold -from [get_ports rst_n]
