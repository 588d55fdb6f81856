# =============================================================================
# route.tcl : btb_top global and detailed routing
# =============================================================================

set func_sdc $project_root/constraints/btb_top_func.sdc

source $flow_dir/loop.tcl

# The port budgets take their reference register from the timing with
# wires, so the parasitics are estimated ahead of the SDC
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $func_sdc

# Hold repair from the scan inputs, as in the tree stage
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_in*]

set_dont_use [lsearch -all -inline -not $dont_use_cells SDF*]

# Signals on M2 to M7, with M1 for pin access only. The partitions block
# M1 to M5 over their whole outline, so wires between them cross on M6
# and M7.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2    0.25
set_global_routing_layer_adjustment M3-M7 0.15

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

global_route \
  -congestion_iterations       30 \
  -congestion_report_file      $build_dir/reports/5_route_congestion.rpt \
  -congestion_report_iter_step 5 \
  -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# -----------------------------------------------------------------------------
# Repair on global routes
# -----------------------------------------------------------------------------

# Slews grow from the global routes to extraction, so repair aims 25%
# below the limits. The test straps are lifted for it, so that the
# scan-enable tree is repaired on the routes as well.
set straps [get_ports {test_mode scan_enable scan_in*}]
global_route -start_incremental
unset_case_analysis $straps
repair_design -slew_margin 25 -cap_margin 10
set_case_analysis 0 $straps

# A small buffer that feeds one update bit to two or more partitions
# drives long wires along the row's south edge. Their extracted slew came
# out over 1.7 times this estimate, past the margin: 407 ps at SS against
# the 320 ps limit from a BUFx2 (trial top-2). Such drivers are taken to
# BUFx6f.
set db      [ord::get_db]
set upsized 0
foreach net [[ord::get_db_block] getNets] {
  set partition_pins 0
  set driver         ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getInst] getMaster] eq [$db findMaster btb_way]} {
      incr partition_pins
    }
  }
  if {$partition_pins >= 2 && $driver ne "" && \
      [regexp {^BUFx[234]_ASAP7_75t_(R|L|SL)$} [[$driver getMaster] getName] -> flavour]} {
    $driver swapMaster [$db findMaster BUFx6f_ASAP7_75t_$flavour]
    incr upsized
  }
}
puts "Drivers of nets into two or more partitions taken to BUFx6f: $upsized"

repair_timing -setup -setup_margin 5
repair_hold_off_loop 8
repair_timing -setup -setup_margin 0 -skip_buffer_removal
repair_hold_off_loop 4
detailed_placement
check_placement
global_connect
global_route -end_incremental -congestion_report_file $build_dir/reports/5_route_congestion_repaired.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_loop_buffers

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

detailed_route \
  -output_drc           $build_dir/reports/5_route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose              1
