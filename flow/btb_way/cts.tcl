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

# Only the net of the partition gate gets a tree. Each valid-bit group net
# runs from its gate to four flops and needs no buffer. The builder puts the
# group gates on a tree of their own, which reaches them early enough to
# make up for the gate delay.
set root_net [[[$block findInst u_clock_gate.u_icg] findITerm GCLK] getNet]

clock_tree_synthesis \
  -clk_nets               [$root_net getName] \
  -root_buf               BUFx12_ASAP7_75t_R \
  -buf_list               {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_enable

source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]

# Root drivers beside the straps
#
# The root nets carry double spacing, and in run route-2 the root's via
# beside an M5 strap broke the V4 cut spacing. Every driver of such a net
# is moved to the middle of the gap between two strap pairs when it comes
# within 0.5 um of one. The legalization after repair settles it.
set strap_spans {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        lappend strap_spans [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set strap_spans [lsort -unique -index 0 -integer $strap_spans]

# A VDD and VSS strap 72 nm apart count as one pair
set pairs {}
foreach span $strap_spans {
  lassign $span west east
  if {[llength $pairs] > 0 && $west - [lindex $pairs end 1] < round(0.2 * $dbu)} {
    lset pairs end 1 [expr {max($east, [lindex $pairs end 1])}]
  } else {
    lappend pairs [list $west $east]
  }
}

set clearance  [expr {round(0.5 * $dbu)}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set box  [$inst getBBox]
    for {set index 0} {$index < [llength $pairs]} {incr index} {
      lassign [lindex $pairs $index] west east
      if {[$box xMax] + $clearance <= $west || [$box xMin] - $clearance >= $east} {
        continue
      }
      if {$index + 1 < [llength $pairs]} {
        set gap [list $east [lindex $pairs [expr {$index + 1}] 0]]
      } else {
        set gap [list [lindex $pairs [expr {$index - 1}] 1] $west]
      }
      set x [expr {([lindex $gap 0] + [lindex $gap 1] - [$box getDX]) / 2}]
      set x [expr {$x - ($x % $site_width)}]
      puts [format "Root driver %s moved from x %.3f to %.3f um, clear of the M5 straps at %.3f um" \
        [$inst getName] [expr {double([$box xMin]) / $dbu}] [expr {double($x) / $dbu}] [expr {double($west) / $dbu}]]
      $inst setLocation $x [$box yMin]
      break
    }
  }
}

estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Far leaves
# -----------------------------------------------------------------------------

source $flow_dir/far_leaves.tcl

# -----------------------------------------------------------------------------
# Arrays onto the register tree
# -----------------------------------------------------------------------------

source $flow_dir/clock_arrivals.tcl

# The register tree's buffers and their output arrivals
set taps {}
foreach inst [$block getInsts] {
  if {[string match clkbuf*_regs* [$inst getName]]} {
    lappend taps [list $inst [pin_arrival [$inst getName]/Y]]
  }
}

# Tree buffers within reach of a point
proc taps_near {x y} {
  global taps reach
  set near {}
  foreach tap $taps {
    set box [[lindex $tap 0] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance <= $reach} {
      lappend near [list $distance {*}$tap]
    }
  }
  return [lsort -real -index 0 $near]
}

# Feed an array buffer from a tree buffer, beside it
proc connect_tap {buffer tap} {
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect [[$tap findITerm Y] getNet]
  $buffer setLocation {*}[$tap getLocation]
}

# Array pin errors against the launching registers, after a timing update
proc array_errors {} {
  global array_buffers
  estimate_parasitics -placement
  set arrivals [register_arrivals]
  set errors   {}
  dict for {name buffer} $array_buffers {
    dict set errors $name [corner_difference [pin_arrival $name/clk] [launch_mean $name $arrivals]]
  }
  return $errors
}

# Each array gets a buffer of its own, fed from the tree net within reach
# that brings the array nearest to the registers that launch into it at
# both corners. The buffer stands beside its tap and drives the long wire
# itself, and no tap feeds two arrays, because the extra load on a shared
# tree net made its registers 50 ps late. A full timing update takes
# seconds, so all four arrays move together. The first connection gives
# each buffer its own delay, which ranks the taps, and the buffer size then
# trims the rest.
set reach         [expr {80 * $dbu}]
set array_buffers {}
set array_pins    {}
set array_count   0

dict for {name old_net} $arrays {
  set clock_pin [[$block findInst $name] findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y

  set buffer    [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] "array_clock_buffer_$array_count"]
  set array_net [odb::dbNet_create $block "array_clock_$array_count"]
  $array_net setSigType CLOCK
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $array_net
  $clock_pin connect $array_net
  connect_tap $buffer [lindex [taps_near $pin_x $pin_y] $array_count 1]
  dict set array_buffers $name $buffer
  dict set array_pins $name [list $pin_x $pin_y]
  incr array_count
}

# Tap ranking, twice, each time corrected by the error of the last
set ranked {}
foreach pass {1 2} {
  set errors [array_errors]
  set used   {}
  dict for {name buffer} $array_buffers {
    set current [[[$buffer findITerm A] getNet] getName]
    set error   [dict get $errors $name]
    set current_arrival {}
    foreach tap $taps {
      if {[[[[lindex $tap 0] findITerm Y] getNet] getName] eq $current} {
        set current_arrival [lindex $tap 1]
      }
    }
    set order {}
    foreach tap [taps_near {*}[dict get $array_pins $name]] {
      lassign $tap distance inst tap_arrival
      if {[$inst getName] in $used} {
        continue
      }
      set shift     [corner_difference $tap_arrival $current_arrival]
      set predicted [dict map {corner difference} $error {expr {$difference + [dict get $shift $corner]}}]
      lappend order [list [expr {abs([worst_difference $predicted])}] $inst]
    }
    set order [lmap item [lsort -real -index 0 $order] {lindex $item 1}]
    dict set ranked $name [lrange $order 0 2]
    connect_tap $buffer [lindex $order 0]
    lappend used [[lindex $order 0] getName]
  }
}

# The three best taps of each array with every buffer size, all arrays at
# once for each pair. The wire from tap to array counts for more at FF
# than at SS, so the ranking alone can miss one corner.
set choices {}
set current {}
foreach rank {0 1 2} {
  dict for {name buffer} $array_buffers {
    set tap [lindex [dict get $ranked $name] $rank]
    if {$tap ne ""} {
      connect_tap $buffer $tap
      dict set current $name $tap
    }
  }
  foreach size {2 3 4 6f 8 12} {
    dict for {name buffer} $array_buffers {
      $buffer swapMaster [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_R]
    }
    dict for {name errors} [array_errors] {
      set error [worst_difference $errors]
      if {![dict exists $choices $name] || abs($error) < abs([lindex [dict get $choices $name] 1])} {
        dict set choices $name [list $size $error [dict get $current $name]]
      }
    }
  }
}
dict for {name buffer} $array_buffers {
  lassign [dict get $choices $name] size error tap
  connect_tap $buffer $tap
  $buffer swapMaster [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_R]
  puts [format "%-24s from %-44s by BUFx%-3s %+6.1f ps from its launching registers" \
    $name [[[$buffer findITerm A] getNet] getName] $size [expr {$error * 1e12}]]
}
estimate_parasitics -placement

# Array and register clock arrivals at each corner
proc clock_report {} {
  global arrays
  set arrivals [register_arrivals]
  set sums     {}
  dict for {pin corners} $arrivals {
    dict for {corner time} $corners {
      dict lappend sums $corner [expr {$time * 1e12}]
    }
  }
  dict for {corner times} $sums {
    set times [lsort -real $times]
    puts [format "Register clock %-5s mean %6.1f ps, %6.1f to %6.1f ps" $corner \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times 0] [lindex $times end]]
  }
  foreach name [dict keys $arrays] {
    set target [launch_mean $name $arrivals]
    dict for {corner time} [pin_arrival $name/clk] {
      puts [format "Array clock %-24s %-5s %6.1f ps, %+5.1f ps from its launching registers" \
        $name $corner [expr {$time * 1e12}] [expr {($time - [dict get $target $corner]) * 1e12}]]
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
clock_report

# The chains' first flops get hold repair from their scan inputs as well:
# the functional SDC gives scan_in no input delay, so the shift and capture
# modes' minimum of 0 from the mean arrival is set here, with no maximum
# for the functional setup to judge
if {[info commands at_mean_arrival] eq ""} {
  source /opt/signoff/sdc.tcl
}
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_in*]

repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 8
repair_timing -setup -setup_margin 5 -skip_buffer_removal
detailed_placement
check_placement
global_connect
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

# Back to the functional straps for the figures. The SDC is not read a
# third time, because OpenSTA cannot replace an input delay that has a
# reference pin.
set_case_analysis 0 [get_ports {test_mode scan_enable scan_in*}]

clock_report
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 1 -format end
  report_checks -path_delay min -corner $corner -group_path_count 1 -format end
}
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end -corner fast
report_checks -path_delay min -corner fast -from [get_ports {lookup_enable lookup_even_index* lookup_odd_index*}] -format end -group_path_count 5
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
