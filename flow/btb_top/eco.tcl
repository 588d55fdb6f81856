# =============================================================================
# eco.tcl : btb_top threshold swaps on the routed database
# =============================================================================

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

puts [format "After: setup %.1f ps at SS, hold %.1f ps at FF" [slack max slow] [slack min fast]]
foreach swap $swaps {
  puts [format "Swapped %-40s %-28s to %s" {*}$swap]
}
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
