# =============================================================================
# place.tcl : btb_way global placement, repair and reports
# =============================================================================

set func_sdc $project_root/constraints/btb_way_func.sdc

read_sdc $func_sdc
source $platform_dir/setRC.tcl

set_routing_layers -signal M2-M5 -clock M4-M5
set_dont_use $::env(DONT_USE_CELLS)

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

# Routability mode is off. Its estimate never converged on this block and
# tripled the run time, while a global route of the result has no overflow.
global_placement -timing_driven -density 0.60

estimate_parasitics -placement
set global_wns [worst_slack -max]
set global_tns [total_negative_slack -max]

# -----------------------------------------------------------------------------
# Port buffers and electrical repair
# -----------------------------------------------------------------------------

# Repair skips nets under case analysis, and scan_enable reaches every clock
# gate, so the test straps are lifted until the SDC is read again
unset_case_analysis [get_ports {test_mode scan_enable scan_in*}]

buffer_ports -inputs -outputs
repair_design

detailed_placement
check_placement

# Buffers from repair need their supplies
global_connect

read_sdc $func_sdc
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set core_box   [$block getCoreArea]
set core_area  [expr {[$core_box dx] * double([$core_box dy]) / $dbu / $dbu}]
set cell_area  0.0
set macro_area 0.0
set cells      0
set slvt_cells 0
set taps       0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt_cells
    }
  }
}

set report [open $build_dir/reports/4_place.rpt w]
puts $report [format "%-28s %9.1f um2"   "Core"                        $core_area]
puts $report [format "%-28s %9.1f um2"   "Arrays"                      $macro_area]
puts $report [format "%-28s %9.1f um2"   "Standard cells"              $cell_area]
puts $report [format "%-28s %9.1f %%"    "Utilization"                 [expr {100 * $cell_area / ($core_area - $macro_area)}]]
puts $report [format "%-28s %9d"         "Standard cells placed"       $cells]
puts $report [format "%-28s %9.1f %%"    "SLVT share of cells"         [expr {100.0 * $slvt_cells / $cells}]]
puts $report [format "%-28s %9d"         "Taps"                        $taps]
puts $report [format "%-28s %9.1f ps"    "WNS after global placement"  $global_wns]
puts $report [format "%-28s %9.1f ps"    "TNS after global placement"  $global_tns]
puts $report [format "%-28s %9.1f ps"    "WNS after repair"            [worst_slack -max]]
puts $report [format "%-28s %9.1f ps"    "TNS after repair"            [total_negative_slack -max]]
close $report

report_design_area
report_tns
report_wns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
