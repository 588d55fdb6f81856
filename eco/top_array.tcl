# =============================================================================
# top_array.tcl : hold into the final top's region arrays: clock buffer flavour
# =============================================================================

# Final revision only (eco/layout.mk), after the slew step, on the database
# that step leaves, kept as BUILD_DIR/5_eco_slewed.odb so that this step
# runs again from the same database whenever it runs. The region arrays'
# setup and hold checks carry the 10% derate of the specification, section
# 10.2 (55 ps of hold), and the full reroute lays their address nets again
# after the hold step of top_loop.tcl has chosen on the earlier wires. On
# the final top laid out with the derate (run derate-2) the flat hold at
# FF then ended -2.5 ps at addr_in[6] of region array 1, from a
# partition's result register; the top cells on that path are in the R
# flavour, the slowest, already.
#
# Each region array has a clock buffer of its own (flow/btb_top/cts.tcl,
# array_clock_buffer_N). The same buffer in a faster flavour clocks the
# array earlier: hold into the array grows, and hold from its outputs and
# setup into it shrink by the same amount. A flavour swap keeps the
# footprint and every wire, so no routing follows and the extraction
# stays that of the database.
#   ARRAY_STEP=export  (openroad) writes the netlist and the extraction of
#                      5_eco_slewed.odb: BUILD_DIR/5_array_before.v and
#                      5_array_before.spef
#   ARRAY_STEP=fix     (sta, FF, both levels flat by
#                      scripts/flat_design.tcl) for each region array whose
#                      flat hold into its data inputs is below
#                      hold_margin: the first faster flavour of its clock
#                      buffer that brings it to hold_margin with the hold
#                      from its outputs at hold_margin or more; writes
#                      BUILD_DIR/5_array.tcl
#   ARRAY_STEP=check   (sta, SS, flat) drops each swap whose setup into the
#                      array or from it falls below setup_margin, or whose
#                      hold from the array falls below hold_margin, and
#                      writes BUILD_DIR/5_array.tcl again
#   ARRAY_STEP=apply   (openroad) makes the swaps on 5_eco_slewed.odb, each
#                      only where the new master has the same outline, pins
#                      and obstructions on the routing and cut layers, and
#                      writes BUILD_DIR/5_eco.odb
# An array that no flavour mends is reported and left to the project's
# flat check.

set build_dir    $::env(BUILD_DIR)
set step         $::env(ARRAY_STEP)
set project_root [file dirname [file dirname [file normalize [info script]]]]
set hold_margin  2.0
set setup_margin 5.0
set array_master fakeram7_256x32
set array_start  [clock milliseconds]

proc write_swaps {swaps} {
  global build_dir
  set file [open $build_dir/5_array.tcl w]
  puts $file "# Written by eco/top_array.tcl: swap INSTANCE MASTER"
  dict for {name master} $swaps {
    puts $file [list fix swap $name $master]
  }
  close $file
}

proc read_swaps {} {
  global build_dir read_list
  set read_list [dict create]
  proc fix {kind name master} {
    global read_list
    if {$kind ne "swap"} {
      error "Array: unknown edit $kind $name $master"
    }
    dict set read_list $name $master
  }
  source $build_dir/5_array.tcl
  return $read_list
}

proc stage_end {} {
  global step array_start
  puts [format "Stage array_%s: %.1f s" $step [expr {([clock milliseconds] - $array_start) / 1000.0}]]
}

if {$step in {export apply}} {
  # ---------------------------------------------------------------------------
  # openroad sessions
  # ---------------------------------------------------------------------------
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
  set_thread_count $::env(THREADS)
  read_db $build_dir/5_eco_slewed.odb
  set db    [ord::get_db]
  set block [ord::get_db_block]

  if {$step eq "export"} {
    write_verilog $build_dir/5_array_before.v
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/5_array_before.spef
    puts "Array: netlist and extraction of 5_eco_slewed.odb written"
  } else {
    # Names from a Verilog netlist carry no escapes, the database's do
    proc find_instance {name} {
      global block
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
      }
      return $inst
    }
    # What the wires see of a master: outline, and every pin and
    # obstruction shape on a routing or cut layer (the flavours differ in
    # their implant layers only)
    proc drawn {master} {
      set shapes [list [$master getWidth] [$master getHeight]]
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
              lappend shapes [list [$mterm getName] [$layer getName] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
          }
        }
      }
      foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
          lappend shapes [list obstruction [$layer getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      return [lsort $shapes]
    }
    dict for {name master_name} [read_swaps] {
      set inst   [find_instance $name]
      set master [$db findMaster $master_name]
      if {$inst eq "NULL" || $master eq "NULL"} {
        error "Array: no instance $name or master $master_name"
      }
      set old [$inst getMaster]
      if {[drawn $old] ne [drawn $master]} {
        error "Array: [$old getName] and $master_name differ on the routing or cut layers, $name needs a route"
      }
      $inst swapMaster $master
      puts "Array: swap $name [$old getName] to $master_name"
    }
    write_db $build_dir/5_eco.odb
    puts "Array: 5_eco.odb written"
  }
  stage_end
  # openroad -exit would otherwise return the last command's status
  exit 0
}

# -----------------------------------------------------------------------------
# sta sessions, both levels flat at CHECK_CORNER
# -----------------------------------------------------------------------------

source $project_root/scripts/flat_design.tcl

set corner_name $::env(CHECK_CORNER)
set arrays [get_cells -filter "ref_name == $array_master" *]
if {[llength $arrays] == 0} {
  error "Array: no $array_master at the top"
}

# Worst slack of the paths of one kind into an array's data inputs or
# from its outputs; a large figure where no path is timed
proc array_pins {array direction} {
  set found {}
  foreach pin [get_pins -of_objects $array -filter "direction == $direction"] {
    if {![string match */clk [get_full_name $pin]]} {
      lappend found $pin
    }
  }
  return $found
}
proc array_slack {array kind direction} {
  set pins [array_pins $array $direction]
  if {$direction eq "input"} {
    set path [lindex [find_timing_paths -path_delay $kind -to $pins] 0]
  } else {
    set path [lindex [find_timing_paths -path_delay $kind -through $pins] 0]
  }
  if {$path eq ""} {
    return 1e9
  }
  return [get_property $path slack]
}

# The top cell that drives an array's clock pin, if it drives that pin alone
proc clock_buffer {array} {
  set clock_pin ""
  foreach pin [get_pins -of_objects $array -filter "direction == input"] {
    if {[string match */clk [get_full_name $pin]]} {
      set clock_pin $pin
    }
  }
  if {$clock_pin eq ""} {
    return ""
  }
  set net     [get_nets -of_objects $clock_pin]
  set drivers [get_pins -of_objects $net -filter "direction == output"]
  set loads   [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $drivers] != 1 || [llength $loads] != 1} {
    return ""
  }
  set cell [get_cells -of_objects [lindex $drivers 0]]
  if {[string match u_way* [get_full_name $cell]]} {
    return ""
  }
  return $cell
}

# Faster flavours of a cell's master, the nearest first
proc faster_flavours {cell} {
  set master [get_property $cell ref_name]
  if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $master -> stem flavour]} {
    return {}
  }
  set order {R L SL}
  set found {}
  foreach faster [lrange $order [expr {[lsearch $order $flavour] + 1}] end] {
    if {[get_lib_cells -quiet */${stem}_ASAP7_75t_$faster] ne ""} {
      lappend found ${stem}_ASAP7_75t_$faster
    }
  }
  return $found
}

proc swap_cell {name master} {
  replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
}

if {$step eq "fix"} {
  puts [format "Array: flat hold %+.1f ps at %s before" [worst_slack -min] $corner_name]
  set swaps [dict create]
  foreach array $arrays {
    set name     [get_full_name $array]
    set hold_in  [array_slack $array min input]
    set hold_out [array_slack $array min output]
    puts [format "Array: %s hold in %+.1f ps, out %+.1f ps at %s" $name $hold_in $hold_out $corner_name]
    if {$hold_in >= $hold_margin} {
      continue
    }
    set buffer [clock_buffer $array]
    if {$buffer eq ""} {
      puts "Array: $name has no top clock buffer of its own, left to the flat check"
      continue
    }
    set buffer_name [get_full_name $buffer]
    set original    [get_property $buffer ref_name]
    set chosen      ""
    foreach master [faster_flavours $buffer] {
      swap_cell $buffer_name $master
      set trial_in  [array_slack $array min input]
      set trial_out [array_slack $array min output]
      puts [format "Array: %s %s to %s, hold in %+.1f ps, out %+.1f ps at %s" \
        $buffer_name $original $master $trial_in $trial_out $corner_name]
      if {$trial_in >= $hold_margin && $trial_out >= $hold_margin} {
        set chosen $master
        break
      }
    }
    if {$chosen eq ""} {
      swap_cell $buffer_name $original
      puts "Array: $name left to the flat check, no flavour of $buffer_name ($original) mends it"
      continue
    }
    dict set swaps $buffer_name $chosen
    puts "Array: swap $buffer_name $original to $chosen for $name"
  }
  puts [format "Array: flat hold %+.1f ps at %s after %d swaps" [worst_slack -min] $corner_name [dict size $swaps]]
  write_swaps $swaps
} elseif {$step eq "check"} {
  set swaps [read_swaps]
  puts [format "Array: flat setup %+.1f ps, hold %+.1f ps at %s before" [worst_slack -max] [worst_slack -min] $corner_name]
  set kept [dict create]
  set dropped 0
  dict for {buffer_name master} $swaps {
    set buffer   [get_cells $buffer_name]
    set original [get_property $buffer ref_name]
    set clocked  {}
    foreach array $arrays {
      if {[clock_buffer $array] ne "" && [get_full_name [clock_buffer $array]] eq $buffer_name} {
        lappend clocked $array
      }
    }
    if {[llength $clocked] != 1} {
      error "Array: $buffer_name clocks [llength $clocked] region arrays, not one"
    }
    set array [lindex $clocked 0]
    swap_cell $buffer_name $master
    set setup_in  [array_slack $array max input]
    set setup_out [array_slack $array max output]
    set hold_out  [array_slack $array min output]
    puts [format "Array: %s %s to %s, setup in %+.1f ps, out %+.1f ps, hold out %+.1f ps at %s" \
      $buffer_name $original $master $setup_in $setup_out $hold_out $corner_name]
    if {$setup_in < $setup_margin || $setup_out < $setup_margin || $hold_out < $hold_margin} {
      swap_cell $buffer_name $original
      puts "Array: swap of $buffer_name dropped"
      incr dropped
      continue
    }
    dict set kept $buffer_name $master
  }
  puts [format "Array: %d swaps kept, %d dropped; flat setup %+.1f ps, hold %+.1f ps at %s after" \
    [dict size $kept] $dropped [worst_slack -max] [worst_slack -min] $corner_name]
  write_swaps $kept
} else {
  error "ARRAY_STEP must be export, fix, check or apply, not $step"
}

stage_end
