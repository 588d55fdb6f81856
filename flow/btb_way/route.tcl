# =============================================================================
# route.tcl : btb_way global and detailed routing
# =============================================================================

set func_sdc $project_root/constraints/btb_way_func.sdc

# The port budgets take their reference register from the timing with
# wires, so the parasitics are estimated ahead of the SDC
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $func_sdc

set_dont_use [lsearch -all -inline -not $::env(DONT_USE_CELLS) SDF*]

# Signals stay on M2 to M5, with M1 for pin access only, and the tree on
# M4 and M5
set_routing_layers -signal M2-M5 -clock M4-M5

# The platform takes a quarter of every layer. At that, the north mouth of
# the channel between the odd tag and target arrays overflowed on M3 to M5
# (29 gcells), while the layers stood at 30 to 60 % overall, so the upper
# layers keep more of their tracks.
set_global_routing_layer_adjustment M2    0.25
set_global_routing_layer_adjustment M3-M5 0.15

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

global_route \
  -congestion_iterations      30 \
  -congestion_report_file     $build_dir/reports/5_route_congestion.rpt \
  -congestion_report_iter_step 5 \
  -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# -----------------------------------------------------------------------------
# Repair on global routes
# -----------------------------------------------------------------------------

# The scan straps stay free, as in the tree stage, for hold on the chains
unset_case_analysis [get_ports {test_mode scan_enable scan_in*}]

repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
check_placement

set_case_analysis 0 [get_ports {test_mode scan_enable scan_in*}]

# The repaired netlist is routed afresh. Incremental routing after repair
# overflowed at the same channel mouth, where a full pass found room.
grt::clear_route_guides
global_route \
  -congestion_iterations      30 \
  -congestion_report_file     $build_dir/reports/5_route_congestion_repaired.rpt \
  -congestion_report_iter_step 5 \
  -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

detailed_route \
  -output_drc           $build_dir/reports/5_route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose              1
