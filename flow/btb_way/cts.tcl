# =============================================================================
# cts.tcl : btb_way clock tree and timing repair
# =============================================================================

set func_sdc $project_root/constraints/btb_way_func.sdc

read_sdc $func_sdc
source $platform_dir/setRC.tcl

# The platform estimates clock wire at 51 ohm/um, but the tree is routed on
# M4 and M5 at about 19
set_wire_rc -clock -layer M5

set_routing_layers -signal M2-M5 -clock M4-M5
set_dont_use [lsearch -all -inline -not $::env(DONT_USE_CELLS) SDF*]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Arrays off the tree
# -----------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers. Their clock pins are hung on the register tree
# afterwards instead.
set arrays {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set clock_pin [$inst findITerm clk]
    dict set arrays [$inst getName] [$clock_pin getNet]
    $clock_pin disconnect
  }
}

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

clock_tree_synthesis \
  -root_buf               BUFx12_ASAP7_75t_R \
  -buf_list               {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_enable \
  -balance_levels

# -----------------------------------------------------------------------------
# Arrays onto the register tree
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean register clock arrival at the slow corner, in s
proc register_mean {} {
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies {fakeram_256x64 fakeram_256x128}] clk] {
    lappend times [dict get $corners slow]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Each array gets a buffer of its own, fed from the tree net within reach
# that brings the array pin nearest to 10 ps before the register mean. A
# leaf net alone puts the pin 25 to 40 ps after the mean, which costs hold
# on the lookup inputs into the array and setup on the array outputs. The
# tap is chosen twice, the second time corrected by the error of the first,
# and the buffer size then trims the rest.
set target  [expr {[register_mean] - 10e-12}]
set reach   [expr {80 * $dbu}]
set taps    {}
foreach inst [$block getInsts] {
  if {[string match clkbuf*gated_clk_regs* [$inst getName]]} {
    set vertex   [lindex [[get_pins [$inst getName]/Y] vertices] 0]
    set arrivals [::clock_arrival::at_vertex $vertex rise]
    if {[dict exists $arrivals clk slow]} {
      lappend taps [list $inst [dict get $arrivals clk slow]]
    }
  }
}

# Tree buffer within reach of a point whose output arrives nearest to a time
proc nearest_tap {x y time} {
  global taps reach
  set best      ""
  set best_cost 1e12
  foreach tap $taps {
    lassign $tap inst arrival
    set box      [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    set cost     [expr {abs($arrival - $time)}]
    if {$distance <= $reach && $cost < $best_cost} {
      set best      $tap
      set best_cost $cost
    }
  }
  return $best
}

# Slow-corner clock arrival at an array pin, in s
proc array_arrival {name} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $name/clk] vertices] 0]
  return [dict get [::clock_arrival::at_vertex $vertex rise] clk slow]
}

set array_buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
set array_count         0
dict for {name old_net} $arrays {
  set clock_pin [[$block findInst $name] findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y

  set buffer    [odb::dbInst_create $block $array_buffer_master "array_clock_buffer_$array_count"]
  set array_net [odb::dbNet_create $block "array_clock_$array_count"]
  $array_net setSigType CLOCK
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $array_net
  $clock_pin connect $array_net
  incr array_count

  set input    [$buffer findITerm A]
  set time     [expr {$target - 40e-12}]
  set best_tap ""
  foreach pass {1 2} {
    lassign [nearest_tap $pin_x $pin_y $time] tap tap_arrival
    $input disconnect
    $input connect [[$tap findITerm Y] getNet]
    set error [expr {[array_arrival $name] - $target}]
    set time  [expr {$tap_arrival - $error}]
    if {$best_tap eq "" || abs($error) < abs($best_error)} {
      set best_tap   $tap
      set best_error $error
    }
  }
  set tap $best_tap
  $input disconnect
  $input connect [[$tap findITerm Y] getNet]

  set best_master [$buffer getMaster]
  foreach size {2 3 4 6f 8 12} {
    $buffer swapMaster [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_R]
    set error [expr {[array_arrival $name] - $target}]
    if {abs($error) < abs($best_error)} {
      set best_master [$buffer getMaster]
      set best_error  $error
    }
  }
  $buffer swapMaster $best_master
  set error $best_error
  puts [format "%-24s from %-44s by %-20s %+6.1f ps from target" $name [$tap getName] [$best_master getName] [expr {$error * 1e12}]]
}

# Array clock arrival against the registers' mean, midway between early
# and late, at each corner
proc array_clock_report {} {
  set registers [dict get [::clock_arrival::latencies {fakeram_256x64 fakeram_256x128}] clk]
  set sums {}
  dict for {pin corners} $registers {
    dict for {corner time} $corners {
      dict lappend sums $corner $time
    }
  }
  foreach inst [get_cells -filter "ref_name =~ fakeram*"] {
    set vertex [lindex [[get_pins [get_full_name $inst]/clk] vertices] 0]
    dict for {corner time} [dict get [::clock_arrival::at_vertex $vertex rise] clk] {
      set values [dict get $sums $corner]
      set mean   [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts [format "Array clock %-24s %-5s %6.1f ps, register mean %6.1f ps" \
        [get_full_name $inst] $corner [expr {$time * 1e12}] [expr {$mean * 1e12}]]
    }
  }
}

# -----------------------------------------------------------------------------
# Timing repair on the built tree
# -----------------------------------------------------------------------------

# The port budgets count from the registers' mean clock arrival, so the SDC
# is read again once the tree stands. The scan straps are left free here,
# so the shift paths get hold repair as well.
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports {test_mode scan_enable scan_in*}]

estimate_parasitics -placement
report_clock_skew
array_clock_report

repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 8
repair_timing -setup -setup_margin 5 -skip_buffer_removal
detailed_placement
check_placement
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

# Back to the functional straps for the figures. The SDC is not read a
# third time, because OpenSTA cannot replace an input delay that has a
# reference pin.
set_case_analysis 0 [get_ports {test_mode scan_enable scan_in*}]

report_clock_skew
array_clock_report
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 1 -format end
  report_checks -path_delay min -corner $corner -group_path_count 1 -format end
}
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end -corner fast
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
