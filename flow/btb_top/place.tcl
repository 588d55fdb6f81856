# =============================================================================
# place.tcl : btb_top placement, port buffers and repair
# =============================================================================

read_sdc $project_root/constraints/btb_top_func.sdc
source $platform_dir/setRC.tcl

set density 0.60

# The strips are nearly empty, and a grid of 512 bins a side took 2.6 times
# as long as 128 x 128 for the same worst slack
set bins 128

# A first pass without the pins lets the pin placer order them by their
# cells, as ORFS does
global_placement -skip_io -density $density -bin_grid_count $bins
source $flow_dir/pins.tcl

global_placement -timing_driven -density $density -bin_grid_count $bins

# -----------------------------------------------------------------------------
# Port buffers and electrical repair
# -----------------------------------------------------------------------------

# Repair and port buffering skip inputs under case analysis, so the test
# straps are lifted until the SDC is read again
unset_case_analysis [get_ports {test_mode scan_enable scan_in*}]

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

detailed_placement
check_placement

# Buffers from repair need their supplies
global_connect

read_sdc $project_root/constraints/btb_top_func.sdc
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
