# =============================================================================
# place.tcl : btb_top global placement
# =============================================================================

read_sdc $project_root/constraints/btb_top_func.sdc
source $platform_dir/setRC.tcl

set density 0.60

# A first pass without the pins lets the pin placer order them by their
# cells, as it does in ORFS
global_placement -skip_io -density $density
source $flow_dir/pins.tcl

global_placement -timing_driven -density $density
