# =============================================================================
# final_report.tcl : btb_top extracted timing, clocks and final figures
# =============================================================================

set func_sdc $project_root/constraints/btb_top_func.sdc

source $platform_dir/setRC.tcl
source $flow_dir/loop.tcl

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

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set file  [open $build_dir/reports/6_final.rpt w]

# -----------------------------------------------------------------------------
# Cells and area
# -----------------------------------------------------------------------------

set core_box   [$block getCoreArea]
set core_area  [expr {[$core_box dx] * double([$core_box dy]) / $dbu / $dbu}]
set cell_area  0.0
set macro_area 0.0
set counts     {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  dict incr counts cells
  if {[string match SDFH* $name]} {
    dict incr counts "scan flops"
  } elseif {[string match clkbuf* [$inst getName]] || [string match clock_* [$inst getName]] \
              || [string match array_clock* [$inst getName]]} {
    dict incr counts "clock buffers"
  } elseif {[string match hold* [$inst getName]]} {
    dict incr counts "hold buffers"
  }
  if {[string match *_SL $name]} {
    dict incr counts "SLVT cells"
  }
}

puts $file [format "%-36s %10.1f um2" "Core"           $core_area]
puts $file [format "%-36s %10.1f um2" "Macros"         $macro_area]
puts $file [format "%-36s %10.1f um2" "Standard cells" $cell_area]
puts $file [format "%-36s %10.1f %%"  "Utilization"    [expr {100 * $cell_area / ($core_area - $macro_area)}]]
foreach key {cells "scan flops" "clock buffers" "hold buffers" "SLVT cells"} {
  puts $file [format "%-36s %10d" [string totitle $key 0 0] [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]]
}

# -----------------------------------------------------------------------------
# Slack, func mode
# -----------------------------------------------------------------------------

foreach corner $corners {
  set setup [worst_slack -max -corner $corner]
  set hold  [worst_slack -min -corner $corner]
  puts $file [format "%-36s %10.1f ps" "Setup WNS $corner" $setup]
  puts $file [format "%-36s %10.1f ps" "Hold WNS $corner"  $hold]
}
puts $file [format "%-36s %10.1f ps" "Setup TNS" [total_negative_slack -max]]
puts $file [format "%-36s %10.1f ps" "Hold TNS"  [total_negative_slack -min]]

# -----------------------------------------------------------------------------
# Clock latency and skew
# -----------------------------------------------------------------------------

# Registers midway between early and late arrival. A partition's registers
# are its clock pin's arrival plus the latency of its timing view, taken
# from the earliest and latest register of its clock tree path.
proc view_latency {corner kind} {
  global views_dir
  set file [open $views_dir/btb_way_[dict get {slow ss fast ff} $corner].lib]
  set text [read $file]
  close $file
  regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[-0-9.\]+)\"\\)" $text -> time
  return $time
}

set registers [dict get [::clock_arrival::latencies {btb_way fakeram7_256x32}] clk]
foreach corner $corners {
  set times [lsort -real [lmap pin [dict keys $registers] {expr {[dict get $registers $pin $corner] * 1e12}}]]
  set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $file [format "%-36s %7.1f ps mean, %.1f to %.1f ps, skew %.1f ps" "Top register clock $corner" \
    $mean [lindex $times 0] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]

  set early [view_latency $corner min]
  set late  [view_latency $corner max]
  set lows  {}
  set highs {}
  foreach way [get_cells -filter "ref_name == btb_way" *] {
    set vertex [lindex [[get_pins [get_full_name $way]/clk] vertices] 0]
    set pin    [expr {[dict get [::clock_arrival::at_vertex $vertex rise] clk $corner] * 1e12}]
    puts $file [format "%-36s %7.1f ps at the pin, registers %.1f to %.1f ps" "[get_full_name $way] clock $corner" \
      $pin [expr {$pin + $early}] [expr {$pin + $late}]]
    lappend lows  [expr {$pin + $early}]
    lappend highs [expr {$pin + $late}]
  }
  set low  [tcl::mathfunc::min [lindex $times 0] {*}$lows]
  set high [tcl::mathfunc::max [lindex $times end] {*}$highs]
  puts $file [format "%-36s %7.1f ps, %.1f to %.1f ps" "Skew across the levels $corner" [expr {$high - $low}] $low $high]
}

# Region arrays against the registers that launch into them
foreach array [get_cells -filter "ref_name == fakeram7_256x32" *] {
  set name   [get_full_name $array]
  set inputs [get_pins -of_objects $array -filter "direction == input"]
  set vertex [lindex [[get_pins $name/clk] vertices] 0]
  set clock  [dict get [::clock_arrival::at_vertex $vertex rise] clk]
  foreach corner $corners {
    set times {}
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
      set clock_pin [get_pins -quiet [get_full_name [$pin instance]]/CLK]
      if {$clock_pin ne "" && [dict exists $registers $clock_pin $corner]} {
        lappend times [dict get $registers $clock_pin $corner]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $file [format "%-36s %+7.1f ps against %d launching registers" "$name clock $corner" \
      [expr {([dict get $clock $corner] - $mean) * 1e12}] [llength $times]]
  }
}
close $file

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

report_loop_buffers
report_clock_skew
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 10 -format end
  report_checks -path_delay min -corner $corner -group_path_count 10 -format end
}
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -fields {fanout cap slew} -digits 1
report_checks -path_delay max -corner slow -through [get_pins u_way0/result_*] \
  -to [get_pins u_way3/lookup_*_index*] -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
