# =============================================================================
# eco.tcl : btb_top threshold swaps on the routed database
# =============================================================================

source [file dirname $flow_dir]/eco_route.tcl

set func_sdc $project_root/constraints/btb_top_func.sdc

# The three flavours of a cell share one layout, so a swap needs no new
# routing, and the parasitics extracted from the routed database hold
set spef $build_dir/5_route.spef
foreach corner $corners {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $func_sdc

set db     [ord::get_db]
set margin 2.0
set swaps  {}

proc slack {side corner} {
  return [worst_slack -$side -corner $corner]
}

# Flavour of a master name, or "" for a cell that has no twins
proc flavour {master} {
  if {[regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $master -> base flavour]} {
    return [list $base $flavour]
  }
  return ""
}

# Std cells that drive the paths of one side at one corner whose slack is
# below the margin, worst endpoint first
proc path_drivers {side corner} {
  global margin
  set insts {}
  foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 50 -endpoint_path_count 1] {
    if {[get_property $path slack] >= $margin} {
      continue
    }
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_full_name [$pin instance]] eq ""} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {![[$inst getMaster] isBlock] && [flavour [[$inst getMaster] getName]] ne "" && $inst ni $insts} {
        lappend insts $inst
      }
    }
  }
  return $insts
}

# Swap one instance to a faster or slower flavour, and back again when the
# other side's worst slack drops below the margin
proc try_swap {inst to guard_side guard_corner} {
  global db margin swaps
  set speed  {R 0 L 1 SL 2}
  set old    [$inst getMaster]
  lassign [flavour [$old getName]] base from
  set new    [$db findMaster ${base}_ASAP7_75t_$to]
  set faster [expr {[dict get $speed $to] > [dict get $speed $from]}]
  if {$new eq "NULL" || $from eq $to || $faster != ($guard_side eq "min")} {
    return 0
  }
  set guard [slack $guard_side $guard_corner]
  $inst swapMaster $new
  if {[slack $guard_side $guard_corner] < min($guard, $margin)} {
    $inst swapMaster $old
    return 0
  }
  lappend swaps [list [$inst getName] [$old getName] [$new getName]]
  return 1
}

puts [format "Before: setup %.1f ps at SS, hold %.1f ps at FF" [slack max slow] [slack min fast]]
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1

# -----------------------------------------------------------------------------
# Setup: faster flavours along the worst path
# -----------------------------------------------------------------------------

for {set round 0} {$round < 20 && [slack max slow] < $margin} {incr round} {
  set changed 0
  foreach inst [path_drivers max slow] {
    foreach to {L SL} {
      if {[slack max slow] >= $margin} {
        break
      }
      incr changed [try_swap $inst $to min fast]
    }
  }
  if {!$changed} {
    break
  }
}

# -----------------------------------------------------------------------------
# Hold: slower flavours along the worst path
# -----------------------------------------------------------------------------

for {set round 0} {$round < 20 && [slack min fast] < $margin} {incr round} {
  set changed 0
  foreach inst [path_drivers min fast] {
    foreach to {L R} {
      if {[slack min fast] >= $margin} {
        break
      }
      incr changed [try_swap $inst $to max slow]
    }
  }
  if {!$changed} {
    break
  }
}

# -----------------------------------------------------------------------------
# Slew: faster flavours on drivers near the limit
# -----------------------------------------------------------------------------

# A driver a few percent under the 320 ps limit on the flow's extraction
# can end over it in sign-off's (an INVx4 at 325.8 ps at SS in run
# route-4). Every driver above 90% of the limit takes a faster flavour
# where hold at FF stays met.
set slew_limit 320.0
set slewed     0
foreach inst [[ord::get_db_block] getInsts] {
  if {[flavour [[$inst getMaster] getName]] eq ""} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin  [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > 0.9 * $slew_limit} {
      foreach to {L SL} {
        incr slewed [try_swap $inst $to min fast]
      }
    }
  }
}
puts "Slew: $slewed faster flavours on drivers above [expr {0.9 * $slew_limit}] ps"

# -----------------------------------------------------------------------------
# Redirect loop: a wider setup margin into the partitions' lookup inputs
# -----------------------------------------------------------------------------

# The flat timing of both levels found the worst loop pair 25.5 ps worse
# than the top's own timing on the partition views (run route-5b: -19.6 ps
# flat from u_way3 to u_way0's odd target array, +5.9 ps here at
# u_way0/lookup_odd_index[7]). Paths into the lookup inputs therefore take
# faster flavours until they meet a 30 ps margin, the loop's allowance,
# with hold at FF guarded as above.
set loop_margin 30.0
set loop_pins   [get_pins -quiet -of_objects [get_cells u_way*] -filter "direction==input"]
set loop_pins   [lsearch -all -inline -glob [lmap pin $loop_pins {get_full_name $pin}] */lookup_*]
proc loop_drivers {} {
  global loop_margin loop_pins
  set insts {}
  foreach path [find_timing_paths -path_delay max -corner slow -to [get_pins $loop_pins] \
                  -group_path_count 200 -endpoint_path_count 1 -slack_max $loop_margin] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_full_name [$pin instance]] eq ""} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {![[$inst getMaster] isBlock] && [flavour [[$inst getMaster] getName]] ne "" && $inst ni $insts} {
        lappend insts $inst
      }
    }
  }
  return $insts
}
proc loop_slack {} {
  global loop_pins
  set path [lindex [find_timing_paths -path_delay max -corner slow -to [get_pins $loop_pins]] 0]
  return [expr {$path eq "" ? 1e9 : [get_property $path slack]}]
}
set loop_before [loop_slack]
set loop_swaps  0
for {set round 0} {$round < 10 && [loop_slack] < $loop_margin} {incr round} {
  set changed 0
  foreach inst [loop_drivers] {
    foreach to {L SL} {
      incr changed [try_swap $inst $to min fast]
    }
  }
  incr loop_swaps $changed
  if {!$changed} {
    break
  }
}
puts [format "Loop inputs: %d faster flavours, worst %.1f ps, then %.1f ps at SS" $loop_swaps $loop_before [loop_slack]]

# -----------------------------------------------------------------------------
# Routed fixes: partition input slews and scan-input hold
# -----------------------------------------------------------------------------

# The partitions' views limit every input to a 150 ps transition. The
# route stage's repair works on global-route wires, and a routed net can
# end far over its estimate (u_way3/lookup_even_index[5] at 209.7 ps at SS
# in run route-5b, where the global route had met the limit). Every input
# above 90% of the limit on the extracted wires gets a BUFx4f halfway
# between its driver and the pin, which drives that pin alone. Inputs
# above the limit are always buffered, the others only where the path
# through them keeps 30 ps of setup.
set block       [ord::get_db_block]
set way_slew    150.0
set slew_master [$db findMaster BUFx4f_ASAP7_75t_R]
set slew_pins   {}
foreach pin [get_pins -of_objects [get_cells u_way*] -filter "direction==input"] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew <= 0.9 * $way_slew} {
    continue
  }
  set path  [lindex [find_timing_paths -through $pin -path_delay max -corner slow] 0]
  set setup [expr {$path eq "" ? 1e9 : [get_property $path slack]}]
  set net   [[sta::sta_to_db_pin $pin] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    puts [format "Slew %-40s %6.1f ps: no driving cell, left" [get_full_name $pin] $slew]
    continue
  }
  if {$slew > $way_slew || $setup >= 30.0} {
    lappend slew_pins [list [get_full_name $pin] [sta::sta_to_db_pin $pin] $slew $setup $driver]
  } else {
    puts [format "Slew %-40s %6.1f ps, setup %.1f ps: left" [get_full_name $pin] $slew $setup]
  }
}

# The test straps are lifted, and the scan inputs given a minimum delay
# of 0 from the registers' mean clock, which is how capture and shift mode
# time them. Every scan input pin within 4 ps of its hold limit at SS or FF
# gets a BUFx2 in front of it, on the flip-flop's own place.
set straps [get_ports {test_mode scan_enable scan_in*}]
unset_case_analysis $straps
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_in*]
set scan_hold_margin 4.0
set hold_master [$db findMaster BUFx2_ASAP7_75t_R]
set scan_pins {}
foreach corner {slow fast} {
  foreach path [find_timing_paths -from [get_ports scan_in*] -path_delay min -corner $corner \
                  -group_path_count 50 -endpoint_path_count 1 -slack_max $scan_hold_margin] {
    set pin  [get_property $path endpoint]
    set name [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || [[[$iterm getInst] getMaster] isBlock] || [dict exists $scan_pins $name]} {
      continue
    }
    dict set scan_pins $name [list $iterm [get_property $path slack] $corner]
  }
}
set_case_analysis 0 $straps
foreach {name item} $scan_pins {
  lassign $item iterm slack corner
  puts [format "Scan hold %-48s %+6.1f ps at %s" $name $slack $corner]
}

# Buffer between a net and one of its pins at a given place
proc add_buffer {name master iterm x y} {
  global block
  set old    [$iterm getNet]
  set buffer [odb::dbInst_create $block $master $name]
  set net    [odb::dbNet_create $block ${name}_net]
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm A] connect $old
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return [list $buffer $net $old]
}

if {[llength $slew_pins] > 0 || [dict size $scan_pins] > 0} {
  source $platform_dir/setRC.tcl
  set_routing_layers -signal M2-M7 -clock M4-M7
  global_route -start_incremental

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set rerouted {}
  set added    {}
  set count    0
  foreach item $slew_pins {
    lassign $item name iterm slew setup driver
    lassign [$iterm getAvgXY] found pin_x pin_y
    lassign [$driver getAvgXY] found driver_x driver_y
    set buffer_name slew_buffer_$count
    incr count
    lappend added [list $buffer_name $name [format "%.1f ps at SS, setup %.1f ps" $slew $setup]]
    lappend rerouted {*}[lrange [add_buffer $buffer_name $slew_master $iterm \
                                   [expr {($pin_x + $driver_x) / 2}] [expr {($pin_y + $driver_y) / 2}]] 1 2]
  }
  set count 0
  foreach {name item} $scan_pins {
    lassign $item iterm slack corner
    lassign [[$iterm getInst] getLocation] x y
    set buffer_name scan_hold_buffer_$count
    incr count
    lappend added [list $buffer_name $name [format "hold %+.1f ps at %s" $slack $corner]]
    lappend rerouted {*}[lrange [add_buffer $buffer_name $hold_master $iterm $x $y] 1 2]
  }
  detailed_placement
  check_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  foreach item $added {
    lassign $item buffer_name name reason
    set inst [$block findInst $buffer_name]
    lassign [$inst getLocation] x y
    puts [format "Added %-20s before %-48s at (%.2f, %.2f) um: %s" $buffer_name $name \
            [expr {$x / 1000.0}] [expr {$y / 1000.0}] $reason]
  }
  set rerouted [lsort -unique $rerouted]
  foreach net $rerouted {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "Slew and scan hold buffers: [llength $added], [llength $rerouted] nets routed again"
  global_route -end_incremental
  eco_detailed_route $block $build_dir/reports/5_eco_drc.rpt
}

puts [format "After: setup %.1f ps at SS, hold %.1f ps at FF" [slack max slow] [slack min fast]]
foreach swap $swaps {
  puts [format "Swapped %-40s %-28s to %s" {*}$swap]
}
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
