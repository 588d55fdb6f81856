# =============================================================================
# trim.tcl : btb_way flavour swaps on freshly extracted wires
# =============================================================================

# The ECO stage times its sizes and hold buffers on the route stage's wires,
# with no wire on the nets that it adds. In run route-4 two of its hold
# buffers, behind a shared input buffer with 100 to 120 ps of slew, took 85
# to 94 ps at SS once extracted and broke setup by up to 9.5 ps. The routed
# database is extracted again here, and the failing paths take other
# flavours, which keep every footprint and route. Extraction drops the
# router's patches from the database, so the swaps are written out here
# and made on the routed database by trim_apply.tcl.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_trim.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/5_trim.spef
}
set ::clock_tree_built 1
read_sdc $project_root/constraints/btb_way_func.sdc

set db     [ord::get_db]
set margin 2.0
set swaps  {}

proc slack {side corner} {
  return [worst_slack -$side -corner $corner]
}

# Instances with a flavour twin on the worst paths of one side
proc path_insts {side corner} {
  global margin
  set insts {}
  foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 20 -endpoint_path_count 1] {
    if {[get_property $path slack] >= $margin} {
      continue
    }
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_full_name [$pin instance]] eq ""} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]] && $inst ni $insts} {
        lappend insts $inst
      }
    }
  }
  return $insts
}

# A faster flavour for setup or a slower one for hold, kept while the other
# side stays met
proc swap {inst to guard_side guard_corner floor} {
  global db swaps
  set old [$inst getMaster]
  regexp {^(.+)_ASAP7_75t_(R|L|SL)$} [$old getName] -> base from
  set new [$db findMaster ${base}_ASAP7_75t_$to]
  set speed {R 0 L 1 SL 2}
  set faster [expr {[dict get $speed $to] > [dict get $speed $from]}]
  if {$new eq "NULL" || $from eq $to || $faster != ($guard_side eq "min")} {
    return 0
  }
  set guard [slack $guard_side $guard_corner]
  $inst swapMaster $new
  if {[slack $guard_side $guard_corner] < min($guard, $floor)} {
    $inst swapMaster $old
    return 0
  }
  lappend swaps [list [$inst getName] [$old getName] [$new getName]]
  return 1
}

puts [format "Before: setup %.1f ps at SS, hold %.1f ps at FF" [slack max slow] [slack min fast]]

# -----------------------------------------------------------------------------
# Setup, then hold
# -----------------------------------------------------------------------------

# Hold swaps may spend setup down to 0.5 ps, since the hold misses left here
# are fractions of a picosecond against sign-off's extraction

for {set round 0} {$round < 10 && [slack max slow] < $margin} {incr round} {
  set changed 0
  foreach inst [path_insts max slow] {
    foreach to {L SL} {
      if {[slack max slow] < $margin} {
        incr changed [swap $inst $to min fast $margin]
      }
    }
  }
  if {!$changed} {
    break
  }
}

for {set round 0} {$round < 10 && [slack min fast] < $margin} {incr round} {
  set changed 0
  foreach inst [path_insts min fast] {
    foreach to {L R} {
      if {[slack min fast] < $margin} {
        incr changed [swap $inst $to max slow 0.5]
      }
    }
  }
  if {!$changed} {
    break
  }
}

puts [format "After: setup %.1f ps at SS, hold %.1f ps at FF" [slack max slow] [slack min fast]]
set file [open $build_dir/5_trim_swaps.tcl w]
foreach change $swaps {
  puts [format "Swapped %-40s %-28s to %s" {*}$change]
  puts $file [list trim_swap [lindex $change 0] [lindex $change 2]]
}
close $file
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
