# =============================================================================
# btb_top_model.sdc : functional mode for the timing model of btb_top
# =============================================================================

# The model is written without a driving cell, because write_timing_model
# would count it into every arc, the clock's too. Port budgets, loads and
# uncertainty belong to the chip.

create_clock -name clk -period 1111 [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# -----------------------------------------------------------------------------
# Functional straps
# -----------------------------------------------------------------------------

set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]

# Chain inputs reach only scan data pins, which are not selected while
# scan_enable is 0
set_case_analysis 0 [get_ports scan_in[*]]

# rst_n keeps the setup and hold arcs of the first synchronizer stage. Its
# bound of one period from the clock source (btb_top_func.sdc) can't be
# carried by a Liberty arc, and goes to the chip with the functional SDC.

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The arrays have a typical view only, so their delays and their setup and
# hold times carry 10% (specification, section 10.2), the partition's
# arrays as in the partition's own constraints.
set region_arrays [get_lib_cells */fakeram7_256x32]
set_timing_derate -early -cell_delay 0.90 $region_arrays
set_timing_derate -late  -cell_delay 1.10 $region_arrays
set_timing_derate -early -cell_check 1.10 $region_arrays
set_timing_derate -late  -cell_check 1.10 $region_arrays

set way_arrays [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early -cell_delay 0.90 $way_arrays
set_timing_derate -late  -cell_delay 1.10 $way_arrays
set_timing_derate -early -cell_check 1.10 $way_arrays
set_timing_derate -late  -cell_check 1.10 $way_arrays
