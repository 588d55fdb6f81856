# =============================================================================
# report.tcl : btb_way extracted timing and final figures
# =============================================================================

set func_sdc $project_root/constraints/btb_way_func.sdc

source $platform_dir/setRC.tcl

# -----------------------------------------------------------------------------
# Extraction
# -----------------------------------------------------------------------------

# The kit has one set of extraction rules, read for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_final.spef
}

set ::clock_tree_built 1
read_sdc $func_sdc
source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set core_box   [$block getCoreArea]
set core_area  [expr {[$core_box dx] * double([$core_box dy]) / $dbu / $dbu}]
set cell_area  0.0
set macro_area 0.0
set cells      0
set flops      0
set buffers    0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match SDFH* $name]} {
      incr flops
    }
    if {[string match clkbuf* [$inst getName]] || [string match BUF* $name]} {
      incr buffers
    }
  }
}

set report [open $build_dir/reports/6_final.rpt w]
puts $report [format "%-30s %9.1f um2" "Core"                   $core_area]
puts $report [format "%-30s %9.1f um2" "Arrays"                 $macro_area]
puts $report [format "%-30s %9.1f um2" "Standard cells"         $cell_area]
puts $report [format "%-30s %9.1f %%"  "Utilization"            [expr {100 * $cell_area / ($core_area - $macro_area)}]]
puts $report [format "%-30s %9d"       "Standard cells"         $cells]
puts $report [format "%-30s %9d"       "Scan flops"             $flops]
puts $report [format "%-30s %9d"       "Buffers"                $buffers]
foreach corner $corners {
  set setup [get_property [lindex [find_timing_paths -path_delay max -corner $corner] 0] slack]
  set hold  [get_property [lindex [find_timing_paths -path_delay min -corner $corner] 0] slack]
  puts $report [format "%-30s %9.1f ps" "Setup worst slack $corner" $setup]
  puts $report [format "%-30s %9.1f ps" "Hold worst slack $corner"  $hold]
}
puts $report [format "%-30s %9.1f ps" "Setup TNS" [total_negative_slack -max]]
puts $report [format "%-30s %9.1f ps" "Hold TNS"  [total_negative_slack -min]]
close $report

# -----------------------------------------------------------------------------
# Array clocks against their launching registers
# -----------------------------------------------------------------------------

# Midway between early and late arrival, at each corner, against the mean of
# the registers whose paths end at the array inputs
set latencies [dict get [::clock_arrival::latencies $array_masters] clk]
set report    [open $build_dir/reports/6_final.rpt a]

# The tool's own skew report counts the clock gates' enable checks, which
# sit a gate delay ahead of the registers by design
foreach corner $corners {
  set times {}
  dict for {pin by_corner} $latencies {
    lappend times [expr {[dict get $by_corner $corner] * 1e12}]
  }
  set times [lsort -real $times]
  puts $report [format "%-36s %7.1f ps mean, %.1f to %.1f ps" "Register clock arrival $corner" \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times 0] [lindex $times end]]
}
foreach array [get_cells -filter "ref_name =~ fakeram*"] {
  set name    [get_full_name $array]
  set inputs  [get_pins -of_objects $array -filter "direction == input"]
  set sources [get_fanin -to $inputs -startpoints_only -flat]
  set clock_vertex [lindex [[get_pins $name/clk] vertices] 0]
  set array_times  [dict get [::clock_arrival::at_vertex $clock_vertex rise] clk]
  foreach corner $corners {
    set times {}
    foreach pin $sources {
      set clock_pin [get_pins -quiet [get_full_name [$pin instance]]/CLK]
      if {$clock_pin ne "" && [dict exists $latencies $clock_pin $corner]} {
        lappend times [dict get $latencies $clock_pin $corner]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $report [format "%-36s %7.1f ps against %d launching registers" \
      "$name clock $corner" [expr {([dict get $array_times $corner] - $mean) * 1e12}] [llength $times]]
  }
}
close $report

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

report_clock_skew
report_clock_skew -hold
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 10 -format end
  report_checks -path_delay min -corner $corner -group_path_count 10 -format end
}
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
