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

set block [ord::get_db_block]

# Signals stay on M2 to M5, with M1 for pin access only, and the tree on
# M4 and M5
set_routing_layers -signal M2-M5 -clock M4-M5

# The platform takes a quarter of every layer. The layers stand at 15 to
# 40% overall, and at 0.25 on M2 and 0.15 above, the detours around the
# array channels cost 130 ps before repair, against 55 ps at the values
# below.
set_global_routing_layer_adjustment M2    0.20
set_global_routing_layer_adjustment M3-M5 0.10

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

# The scan straps stay free, as in the tree stage, for hold on the chains
unset_case_analysis [get_ports {test_mode scan_enable scan_in*}]

# The chains' first flops get hold repair from their scan inputs as well:
# the functional SDC gives scan_in no input delay, so the shift and capture
# modes' minimum of 0 from the mean arrival is set here, with no maximum
# for the functional setup to judge
if {[info commands at_mean_arrival] eq ""} {
  source /opt/signoff/sdc.tcl
}
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_in*]

global_route -start_incremental
# The global routes came out short on some nets: 102 pins broke the 320 ps
# slew limit once extracted in run route-1 (412 ps at worst), so the
# repair aims 25% below the limits
repair_design -slew_margin 25 -cap_margin 10
repair_timing -setup -setup_margin 15
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
global_connect

# The incremental route has no extra iterations to clear overflow. Where
# it leaves some, the repaired netlist is routed afresh.
set repaired_report $build_dir/reports/5_route_congestion_repaired.rpt
file delete $repaired_report
global_route -end_incremental -allow_congestion -congestion_report_file $repaired_report
if {[file exists $repaired_report] && [file size $repaired_report] > 0} {
  puts "Overflow left by the incremental route, so the repaired netlist is routed afresh"
  grt::clear_route_guides
  global_route \
    -congestion_iterations       30 \
    -congestion_report_file      $build_dir/reports/5_route_congestion_rerouted.rpt \
    -congestion_report_iter_step 5
}

set_case_analysis 0 [get_ports {test_mode scan_enable scan_in*}]

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 5 -format end
  report_checks -path_delay min -corner $corner -group_path_count 5 -format end
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

# From the sixth iteration on, the router only works at a few stubborn
# markers (three here, on the clock root net next to an M5 strap and at
# the odd tag array's pins), and each pass still scans the whole block for
# six minutes. It stops after six passes, and the nets at the markers that
# are left lose their wires and are routed once more.
set drc_report $build_dir/reports/5_route_drc.rpt
detailed_route \
  -output_drc           $drc_report \
  -drc_report_iter_step 5 \
  -droute_end_iter      6 \
  -verbose              1

# Nets named at the router's markers, supplies aside
proc marked_nets {report} {
  set names {}
  if {[file exists $report]} {
    set file [open $report]
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $file]] {
      if {$name ni {VDD VSS} && $name ni $names} {
        lappend names $name
      }
    }
    close $file
  }
  return $names
}

set marked [marked_nets $drc_report]
if {[llength $marked] > 0} {
  puts "Routing again after the markers: [join $marked {, }]"
  foreach name $marked {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route \
    -output_drc      $build_dir/reports/5_route_drc_again.rpt \
    -droute_end_iter 6 \
    -verbose         1
}
