# =============================================================================
# place.tcl : btb_top global placement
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
