# =============================================================================
# top_loop.tcl : flat setup of the final top's redirect loop, swaps
# =============================================================================

# Final revision only (eco/layout.mk), between the two sessions of
# top_slew.tcl, in sta with both levels linked flat (scripts/flat_design.tcl)
# on the rerouted top's extraction and the final partition's. The top's own
# stages time the partitions through their views, which leave out the
# partition's own clock skew between its result registers and its arrays.
# On the final revision that skew is 28.5 ps at SS, and the flat check of
# the final top's first sign-off data found the loop from u_way0 to u_way3
# 7.1 ps short of setup at SS, over top cells in the R and L flavours.
#
# Flavour swaps keep the footprint and the wires, so they need no routing:
#   LOOP_STEP=setup  at SS, while any flat setup path is below setup_margin,
#                    swaps every top cell on the worst such path that has a
#                    faster flavour to SL; writes BUILD_DIR/5_loop.tcl
#   LOOP_STEP=hold   at FF, with those swaps made, drops each swap whose
#                    cell lies on a flat hold path below hold_margin, and
#                    writes BUILD_DIR/5_loop.tcl again
# A path that no swap mends is reported and left to the project's flat check.

set build_dir    $::env(BUILD_DIR)
set step         $::env(LOOP_STEP)
set project_root [file dirname [file dirname [file normalize [info script]]]]
set setup_margin 5.0
set hold_margin  5.0
set loop_start   [clock milliseconds]

source $project_root/scripts/flat_design.tcl

# Top cells only: a partition is signed off as it stands
proc top_cell {pin} {
  set cell [get_cells -of_objects $pin]
  if {[string match u_way* [get_full_name $cell]]} {
    return ""
  }
  return $cell
}

proc faster {cell} {
  set master [get_property $cell ref_name]
  if {![regexp {^(.+)_ASAP7_75t_(R|L)$} $master -> stem]} {
    return ""
  }
  set lib_cell [get_lib_cells -quiet */${stem}_ASAP7_75t_SL]
  return [expr {$lib_cell eq "" ? "" : "${stem}_ASAP7_75t_SL"}]
}

proc write_swaps {swaps} {
  global build_dir
  set file [open $build_dir/5_loop.tcl w]
  puts $file "# Written by eco/top_loop.tcl: swap INSTANCE MASTER"
  dict for {name master} $swaps {
    puts $file [list fix swap $name $master]
  }
  close $file
}

if {$step eq "setup"} {
  puts [format "Loop: flat setup %+.1f ps at SS before" [worst_slack -max]]
  set swaps [dict create]
  set original [dict create]
  for {set round 1} {$round <= 50} {incr round} {
    set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -slack_max $setup_margin] 0]
    if {$path eq ""} {
      break
    }
    set slack [get_property $path slack]
    set changed {}
    foreach point [get_property $path points] {
      set pin  [get_property $point pin]
      set cell [top_cell $pin]
      if {$cell eq "" || [get_property $pin direction] ne "output"} {
        continue
      }
      set name [get_full_name $cell]
      set fast [faster $cell]
      if {$fast eq "" || [dict exists $swaps $name]} {
        continue
      }
      dict set original $name [get_property $cell ref_name]
      replace_cell $cell [lindex [get_lib_cells */$fast] 0]
      dict set swaps $name $fast
      lappend changed $name
    }
    puts [format "Loop: round %d, %s to %s at %+.1f ps, %d cells to SL" $round \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $slack [llength $changed]]
    if {[llength $changed] == 0} {
      puts "Loop: no top cell left to swap on this path"
      break
    }
  }
  dict for {name master} $swaps {
    puts "Loop: swap $name [dict get $original $name] to $master"
  }
  puts [format "Loop: flat setup %+.1f ps at SS after %d swaps" [worst_slack -max] [dict size $swaps]]
  write_swaps $swaps
} elseif {$step eq "hold"} {
  set swaps [dict create]
  proc fix {kind name master} {
    global swaps
    dict set swaps $name $master
  }
  source $build_dir/5_loop.tcl
  puts [format "Loop: flat hold %+.1f ps at FF before" [worst_slack -min]]
  set original [dict create]
  dict for {name master} $swaps {
    dict set original $name [get_property [get_cells $name] ref_name]
    replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
  }
  set dropped {}
  dict for {name master} $swaps {
    set path [lindex [find_timing_paths -path_delay min -through [get_pins -filter "direction == output" $name/*]] 0]
    if {$path ne "" && [get_property $path slack] < $hold_margin} {
      lappend dropped $name
    }
  }
  foreach name $dropped {
    replace_cell [get_cells $name] [lindex [get_lib_cells */[dict get $original $name]] 0]
    puts "Loop: swap of $name dropped, hold through it below $hold_margin ps at FF"
    dict unset swaps $name
  }
  puts [format "Loop: %d swaps kept, %d dropped; flat hold %+.1f ps at FF after" \
    [dict size $swaps] [llength $dropped] [worst_slack -min]]
  write_swaps $swaps
} else {
  error "LOOP_STEP must be setup or hold, not $step"
}

puts [format "Stage loop_%s: %.1f s" $step [expr {([clock milliseconds] - $loop_start) / 1000.0}]]
