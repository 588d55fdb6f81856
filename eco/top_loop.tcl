# =============================================================================
# top_loop.tcl : flat setup and hold of the final top: swaps, hold buffers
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
#   LOOP_STEP=setup       at SS, while any flat setup path is below
#                         setup_margin, swaps every top cell on the worst
#                         such path that has a faster flavour to SL; writes
#                         BUILD_DIR/5_loop.tcl
#   LOOP_STEP=hold        at FF, with those swaps made, drops each swap
#                         whose cell lies on a flat hold path below
#                         hold_margin, and writes BUILD_DIR/5_loop.tcl again
#
# The full reroute lays every wire again after the ECO stage has repaired
# hold on the route stage's wires, and on the final top laid out with the
# region arrays' check derate it left flat hold misses at FF: into a region
# array's address from a partition's result register, and into top
# registers. The top cells on the array paths are in the R flavour, the
# slowest, already. Hold buffers are new cells, which the apply session of
# top_slew.tcl legalizes and routes with the resized ones:
#   LOOP_STEP=hold_fix    at FF, after top_pins.tcl, with the loop swaps and
#                         the partition clock buffer sizes made: while any
#                         flat hold path ends below hold_fix_margin at a top
#                         pin, puts a BUFx2 in the R flavour between that pin
#                         and its net, two at most a pin; writes
#                         BUILD_DIR/5_hold.tcl
#   LOOP_STEP=hold_check  at SS, with every edit made, drops each hold
#                         buffer whose flat setup path is below
#                         setup_margin, and writes BUILD_DIR/5_hold.tcl
#                         again
# Here the buffers' new nets have no wire and their old nets keep theirs;
# their routed figures are the flat check's on the sign-off data. A path
# that no change mends is reported and left to the project's flat check.

set build_dir    $::env(BUILD_DIR)
set step         $::env(LOOP_STEP)
set project_root [file dirname [file dirname [file normalize [info script]]]]
set setup_margin 5.0
set hold_margin  5.0
set hold_fix_margin 4.0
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

# Hold buffers, in sta's netlist: a buffer between a pin and its net
set hold_master BUFx2_ASAP7_75t_R
proc add_hold_buffer {pin_name index} {
  global hold_master
  set pin  [get_pins $pin_name]
  set net  [get_nets -of_objects $pin]
  set name hold_buffer_$index
  make_instance $name [lindex [get_lib_cells */$hold_master] 0]
  make_net ${name}_net
  disconnect_pin $net $pin
  connect_pin ${name}_net $pin
  connect_pin $net [get_pins $name/A]
  connect_pin ${name}_net [get_pins $name/Y]
}
proc remove_hold_buffer {pin_name index} {
  set name hold_buffer_$index
  set net  [get_nets -of_objects [get_pins $name/A]]
  set pin  [get_pins $pin_name]
  disconnect_pin ${name}_net $pin
  disconnect_pin $net [get_pins $name/A]
  delete_instance [get_cells $name]
  delete_net [get_nets ${name}_net]
  connect_pin $net $pin
}
proc write_buffers {buffers} {
  global build_dir hold_master
  set file [open $build_dir/5_hold.tcl w]
  puts $file "# Written by eco/top_loop.tcl: buffer LOAD_PIN MASTER, a buffer between the pin and its net, in this order"
  foreach pin_name $buffers {
    puts $file [list fix buffer $pin_name $hold_master]
  }
  close $file
}
# The edits chosen before: loop swaps and partition clock buffer sizes
proc make_edits {} {
  global build_dir edits
  set edits {}
  proc fix {kind name master} {
    global edits
    lappend edits [list $kind $name $master]
  }
  source $build_dir/5_loop.tcl
  source $build_dir/5_pins.tcl
  foreach edit $edits {
    lassign $edit kind name master
    replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
  }
}

proc write_swaps {swaps {file_name 5_loop.tcl}} {
  global build_dir
  set file [open $build_dir/$file_name w]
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
} elseif {$step eq "hold_fix"} {
  make_edits
  puts [format "Loop: flat hold %+.1f ps at FF before hold buffers" [worst_slack -min]]
  set buffers {}
  set left    {}
  for {set round 1} {$round <= 40} {incr round} {
    set chosen ""
    foreach path [find_timing_paths -path_delay min -group_path_count 50 -endpoint_path_count 1 -slack_max $hold_fix_margin] {
      set pin  [get_property $path endpoint]
      set name [get_full_name $pin]
      if {$name in $left} {
        continue
      }
      # A partition's pins are signed off with it, and a pin takes two
      # buffers at most
      if {[string match u_way* $name] || [llength [lsearch -all -exact $buffers $name]] >= 2} {
        puts [format "Loop: %s at %+.1f ps at FF, no hold buffer offered" $name [get_property $path slack]]
        lappend left $name
        continue
      }
      set chosen [list $name [get_property $path slack]]
      break
    }
    if {$chosen eq ""} {
      break
    }
    lassign $chosen name slack
    add_hold_buffer $name [llength $buffers]
    lappend buffers $name
    puts [format "Loop: hold round %d, %s at %+.1f ps at FF, buffer before it" $round $name $slack]
  }
  puts [format "Loop: flat hold %+.1f ps at FF after %d hold buffers" [worst_slack -min] [llength $buffers]]
  write_buffers $buffers
} elseif {$step eq "hold_check"} {
  # At SS with every edit, buffer by buffer in the order chosen: a pin
  # whose flat setup through its new buffer is below setup_margin loses it
  make_edits
  puts [format "Loop: flat setup %+.1f ps at SS before hold buffers" [worst_slack -max]]
  set chosen {}
  proc fix {kind name master} {
    global chosen
    lappend chosen $name
  }
  source $build_dir/5_hold.tcl
  set kept    {}
  set dropped {}
  foreach name $chosen {
    if {$name in $dropped} {
      continue
    }
    set index [llength $kept]
    add_hold_buffer $name $index
    set path [lindex [find_timing_paths -path_delay max -through [get_pins hold_buffer_$index/Y]] 0]
    if {$path ne "" && [get_property $path slack] < $setup_margin} {
      remove_hold_buffer $name $index
      lappend dropped $name
      puts [format "Loop: hold buffer before %s dropped, setup through it %+.1f ps at SS" $name [get_property $path slack]]
      continue
    }
    lappend kept $name
  }
  puts [format "Loop: %d hold buffers kept, %d dropped; flat setup %+.1f ps at SS after" \
    [llength $kept] [llength $dropped] [worst_slack -max]]
  write_buffers $kept
} else {
  error "LOOP_STEP must be setup, hold, hold_fix or hold_check, not $step"
}

puts [format "Stage loop_%s: %.1f s" $step [expr {([clock milliseconds] - $loop_start) / 1000.0}]]
