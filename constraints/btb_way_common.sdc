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
# array address and enable pins. Each minimum lies below the earliest
# arrival that the top delivers at that corner, 101.9 ps at SS and 46.2 ps
# at FF, and the hold buffers that the arrays need at FF come out of the
# maximum. A session without a sign-off corner takes the fast value.
set loop_inputs  [get_ports {lookup_enable lookup_even_index* lookup_odd_index*}]
set loop_minimum [expr {[info exists ::SIGNOFF_CORNER] && $::SIGNOFF_CORNER eq "SS" ? 90 : 40}]
set_input_delay {*}$outside -max 800           $loop_inputs
set_input_delay {*}$outside -min $loop_minimum $loop_inputs

# C-stage lookup and every update input, from top registers. Each budget
# is the latest arrival that the top delivers over its four copies at SS,
# plus 20 ps. The snoop byte is unread in the base revision and keeps the
# former 400 ps.
set staged_budgets {
  lookup_kind*           265
  lookup_odd_first       335
  lookup_start*          365
  lookup_even_tag*       310
  lookup_odd_tag*        310
  lookup_way_enable      290
  update_write_even      625
  update_write_odd       570
  update_clear_all       675
  update_start*          285
  update_branch_valid*   355
  update_branch_end*     280
  update_branch_split*   280
  update_branch_type*    335
  update_snoop_byte*     400
  update_branch_region*  495
  update_branch_target*  355
}
foreach {ports budget} $staged_budgets {
  set_input_delay {*}$outside -max $budget [get_ports $ports]
  set_input_delay {*}$outside -min 0       [get_ports $ports]
}

# Results, on the redirect loop
set_output_delay {*}$outside -max 928 [get_ports result_*]
set_output_delay {*}$outside -min 0   [get_ports result_*]
