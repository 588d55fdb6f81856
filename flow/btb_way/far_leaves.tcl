# =============================================================================
# far_leaves.tcl : own branch buffers for distant register leaves
# =============================================================================

# The tree builder drives the leaves at the foot of each channel straight
# from a branch buffer above the arrays, about 85 um away. In run route-3
# their registers came 50 ps after the mean at the tree stage and up to
# 67 ps once routed. Each such group of leaves gets a buffer of its own,
# fed from the tree net and sized so that the group's registers meet the
# register mean at both corners.

source $flow_dir/clock_arrivals.tcl

set far_distance [expr {40 * $dbu}]
set far_reach    [expr {90 * $dbu}]

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Leaves by their driver, where the driver stands further off than
# far_distance
set far_groups {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_*_regs [$inst getName]]} {
    continue
  }
  set driver [net_driver [[$inst findITerm A] getNet]]
  if {$driver eq ""} {
    continue
  }
  lassign [inst_centre $inst] leaf_x leaf_y
  lassign [inst_centre $driver] driver_x driver_y
  if {abs($leaf_x - $driver_x) + abs($leaf_y - $driver_y) > $far_distance} {
    dict lappend far_groups [$driver getName] $inst
  }
}

# Mean register arrival by corner, over all registers or over the named
# clock pins
proc mean_arrival {arrivals {members {}}} {
  set sums {}
  dict for {pin corners} $arrivals {
    if {[llength $members] > 0 && ![dict exists $members [get_full_name $pin]]} {
      continue
    }
    dict for {corner time} $corners {
      dict lappend sums $corner $time
    }
  }
  return [dict map {corner times} $sums {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]
}

# Tree buffers and their output arrivals
estimate_parasitics -placement
set far_taps {}
foreach inst [$block getInsts] {
  if {[string match clkbuf*_regs* [$inst getName]] && ![string match clkbuf_leaf_* [$inst getName]]} {
    lappend far_taps [list $inst [pin_arrival [$inst getName]/Y]]
  }
}

# Errors of each group's registers against the mean, after a timing update
proc far_errors {} {
  global far_buffers far_members
  estimate_parasitics -placement
  set arrivals [register_arrivals]
  set target   [mean_arrival $arrivals]
  set errors   {}
  dict for {name buffer} $far_buffers {
    dict set errors $name [corner_difference [mean_arrival $arrivals [dict get $far_members $name]] $target]
  }
  return $errors
}

set far_buffers {}
set far_members {}
set far_centres {}
set far_count   0
dict for {driver_name leaves} $far_groups {
  set xs {}
  set ys {}
  foreach leaf $leaves {
    lassign [inst_centre $leaf] x y
    lappend xs $x
    lappend ys $y
  }
  set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_R] "far_leaf_buffer_$far_count"]
  set net    [odb::dbNet_create $block "far_leaf_clock_$far_count"]
  $net setSigType CLOCK
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $net
  foreach leaf $leaves {
    set input [$leaf findITerm A]
    $input disconnect
    $input connect $net
  }
  set driver [$block findInst $driver_name]
  set input  [$buffer findITerm A]
  $input connect [[$driver findITerm A] getNet]
  $buffer setLocation {*}[$driver getLocation]

  set members {}
  foreach leaf $leaves {
    foreach pin [get_pins -of_objects [get_nets [[[$leaf findITerm Y] getNet] getName]] -filter "direction == input"] {
      dict set members [get_full_name $pin] 1
    }
  }
  dict set far_buffers $driver_name $buffer
  dict set far_members $driver_name $members
  dict set far_centres $driver_name [list $centre_x $centre_y]
  puts [format "Far leaves of %s: %d, %.1f um away at (%.1f, %.1f) um" $driver_name [llength $leaves] \
    [expr {(abs($centre_x - [lindex [inst_centre $driver] 0]) + abs($centre_y - [lindex [inst_centre $driver] 1])) / double($dbu)}] \
    [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}]]
  incr far_count
}

# Each buffer stands beside its tap and drives the long wire itself. Taps
# within reach of the group are ranked by the arrival shift they give, and
# the three best are tried with every size.
if {$far_count > 0} {
  set errors [far_errors]
  set ranked {}
  dict for {name buffer} $far_buffers {
    set current_net [[$buffer findITerm A] getNet]
    set current     [pin_arrival [[net_driver $current_net] getName]/Y]
    set error       [dict get $errors $name]
    lassign [dict get $far_centres $name] centre_x centre_y
    set order {}
    foreach tap $far_taps {
      lassign $tap inst tap_arrival
      lassign [inst_centre $inst] tap_x tap_y
      if {abs($tap_x - $centre_x) + abs($tap_y - $centre_y) > $far_reach} {
        continue
      }
      set shift     [corner_difference $tap_arrival $current]
      set predicted [dict map {corner difference} $error {expr {$difference + [dict get $shift $corner]}}]
      lappend order [list [expr {abs([worst_difference $predicted])}] $inst]
    }
    dict set ranked $name [lmap item [lrange [lsort -real -index 0 $order] 0 2] {lindex $item 1}]
  }

  set choices {}
  foreach rank {0 1 2} {
    set current {}
    dict for {name buffer} $far_buffers {
      set tap [lindex [dict get $ranked $name] $rank]
      if {$tap eq ""} {
        set tap [net_driver [[$buffer findITerm A] getNet]]
      }
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect [[$tap findITerm Y] getNet]
      $buffer setLocation {*}[$tap getLocation]
      dict set current $name $tap
    }
    foreach size {2 3 4 6f 8 12} {
      dict for {name buffer} $far_buffers {
        $buffer swapMaster [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_R]
      }
      dict for {name errors} [far_errors] {
        set error [worst_difference $errors]
        if {![dict exists $choices $name] || abs($error) < abs([lindex [dict get $choices $name] 1])} {
          dict set choices $name [list $size $error [dict get $current $name]]
        }
      }
    }
  }

  dict for {name buffer} $far_buffers {
    lassign [dict get $choices $name] size error tap
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [[$tap findITerm Y] getNet]
    $buffer setLocation {*}[$tap getLocation]
    $buffer swapMaster [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_R]
    puts [format "%-20s for the far leaves of %-44s from %-44s by BUFx%-3s %+6.1f ps from the mean" \
      [$buffer getName] $name [[[$buffer findITerm A] getNet] getName] $size [expr {$error * 1e12}]]
  }
  estimate_parasitics -placement
}
