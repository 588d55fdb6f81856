# =============================================================================
# btb_way_views.sdc : clock and derates for the timing views of btb_way
# =============================================================================

# The views carry no driving cell, because write_timing_model would count
# it into every arc, the clock's too. Port budgets and uncertainty belong
# to the top, which times the partition through these views in every mode,
# so the test straps are left free.

create_clock -name clk -period 1111 [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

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
