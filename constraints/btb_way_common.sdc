# =============================================================================
# btb_way_common.sdc : clock, derates and port budgets of btb_way
# =============================================================================

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------

set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

# The arrays have a typical view only, so their delays and their setup and
# hold times carry 10%
set array_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early -cell_delay 0.90 $array_cells
set_timing_derate -late  -cell_delay 1.10 $array_cells
set_timing_derate -early -cell_check 1.10 $array_cells
set_timing_derate -late  -cell_check 1.10 $array_cells

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the registers
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Reset and partition clock enable, from top registers
set_input_delay {*}$outside -max 300 [get_ports {rst_n clock_enable}]
set_input_delay {*}$outside -min 0   [get_ports {rst_n clock_enable}]

# A-stage lookup, on the redirect loop. These inputs run straight to the
# array address and enable pins, where no hold buffer may go, so their
# hold rests on a minimum delay that the top keeps to.
set loop_inputs [get_ports {lookup_enable lookup_even_index* lookup_odd_index*}]
set_input_delay {*}$outside -max 848 $loop_inputs
set_input_delay {*}$outside -min 70  $loop_inputs

# C-stage lookup and every update input, from top registers
set staged_inputs [get_ports {lookup_kind* lookup_odd_first lookup_start* lookup_even_tag* lookup_odd_tag* lookup_way_enable update_*}]
set_input_delay {*}$outside -max 400 $staged_inputs
set_input_delay {*}$outside -min 0   $staged_inputs

# Results, on the redirect loop
set_output_delay {*}$outside -max 928 [get_ports result_*]
set_output_delay {*}$outside -min 0   [get_ports result_*]
