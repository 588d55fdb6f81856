# =============================================================================
# top_slew.tcl : slew on a top's routed database, last step before the final stage
# =============================================================================

# The final revision (eco/layout.mk) runs it after reroute.tcl, on the
# rerouted database, which make keeps as BUILD_DIR/5_eco_rerouted.odb, and
# the base revision's top (flow/btb_top/stages.mk) on its ECO stage's
# database, BUILD_DIR/5_eco.odb (SLEW_SOURCE=5_eco), without the loop swaps
# and partition clock buffer sizes (SLEW_EDIT_FILES empty). The top's ECO stage mends slew on the route stage's
# extraction, but the full reroute after it lays every wire again, and the
# final top's first sign-off run (run release-2) then found 2 input pins
# over the 320 ps slew limit at SS (328.9 and 320.8 ps), each the single
# load of a BUFx3 in the L flavour at the end of a long wire. Timing and
# the rest of that run passed.
#
# The step finds every load within slew_margin of the Liberty limit at SS
# or FF in the functional mode, on the rerouted database's own extraction.
# The driver of each such net takes the fast flavour where that brings every
# load within swap_margin of the limit, or else the smallest larger size of
# its family in that flavour that brings them within slew_margin, with hold
# at FF kept at or above the smaller of its figure before and 2 ps. A swap
# keeps the footprint and every wire, so this extraction is the one that
# sign-off reads (it gave the same 328.9 and 320.8 ps). A new size is
# legalized and routed again, so its wires change, and it keeps the wider
# margin. At the top a resize costs a detailed route over the whole die of
# more than 20 minutes an attempt. Two sessions, as in way_fixes.tcl:
#   SLEW_STEP=choose  writes the netlist, extracts, and writes
#                     BUILD_DIR/5_slew.tcl
#   SLEW_STEP=apply   reads the database, makes the changes, together with
#                     the flavour swaps that top_loop.tcl chose (setup on
#                     the redirect loop, and hold), and the
#                     partition clock buffer sizes that top_pins.tcl chose
#                     on the netlist and extraction written by the first; a
#                     resized cell is legalized with every other cell locked
#                     and its signal and clock nets are routed again
#                     (flow/eco_route.tcl); writes
#                     BUILD_DIR/5_slew.odb, then extracts that database and
#                     reports slew, setup and hold again
# A net that no flavour or size mends is reported and left to sign-off.

set flow_dir     [file normalize [file dirname [info script]]/../flow/btb_top]
set project_root [file dirname [file dirname $flow_dir]]
set build_dir    $::env(BUILD_DIR)
set views_dir    $::env(WAY_VIEWS)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set step         $::env(SLEW_STEP)
# The database the step starts from, and the files of edits chosen by other
# steps that the apply session makes together with its own
set source       [expr {[info exists ::env(SLEW_SOURCE)] ? $::env(SLEW_SOURCE) : "5_eco_rerouted"}]
set edit_files   [expr {[info exists ::env(SLEW_EDIT_FILES)] ? $::env(SLEW_EDIT_FILES) : "5_loop.tcl 5_pins.tcl 5_hold.tcl"}]
set_thread_count $::env(THREADS)
set start        [clock milliseconds]

set slew_limit  320.0
set slew_margin 20.0
set swap_margin 4.0
set hold_floor  2.0

source $platform_dir/liberty_suppressions.tcl
set lib_dir $platform_dir/lib/NLDM
define_corners slow fast
foreach {corner view} {slow SS fast FF} {
  foreach flavour {R L SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${flavour}VT_${view}_nldm_2\[12\]*.lib*] {
        read_liberty -corner $corner $lib
      }
    }
  }
  read_liberty -corner $corner $lib_dir/fakeram7_256x32.lib
  read_liberty -corner $corner $views_dir/btb_way_[string tolower $view].lib
}

set db [ord::get_db]

proc time_extracted {spef} {
  global platform_dir project_root
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $project_root/constraints/btb_top_func.sdc
}

# Load pins over the Liberty limit less the margin: name, limit, slew
proc slew_pins {} {
  global slew_margin
  set pins {}
  foreach corner {slow fast} {
    sta::redirect_string_begin
    report_check_types -max_slew -corner $corner -violators -digits 2
    set text [sta::redirect_string_end]
    foreach {line pin limit slew pin_slack} [regexp -all -inline -line -- {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $text] {
      if {![dict exists $pins $pin] || [lindex [dict get $pins $pin] 1] < $slew} {
        dict set pins $pin [list $limit $slew]
      }
    }
  }
  return $pins
}

proc pin_driver {pin_name} {
  set pin   [get_pins $pin_name]
  set iterm [sta::sta_to_db_pin $pin]
  set net   [$iterm getNet]
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [list [$other getInst] $net [get_nets -of_objects $pin]]
    }
  }
  return {}
}

proc net_slew {sta_net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $sta_net] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

if {$step eq "choose"} {
  read_db $build_dir/$source.odb
  write_verilog $build_dir/5_slew_before.v
  time_extracted $build_dir/5_slew_before.spef
  set hold_before [worst_slack -min -corner fast]
  puts [format "Before: setup %.1f ps at SS, hold %.1f ps at FF in the functional mode" \
    [worst_slack -max -corner slow] $hold_before]

  # The margin is made part of the check by lowering every limit by it. A
  # pin reported at that lowered limit has the standard cells' own.
  set lowered [expr {$slew_limit - $slew_margin}]
  set_max_transition $lowered [current_design]
  set pins [slew_pins]
  puts "Slew: [dict size $pins] load pins within $slew_margin ps of the $slew_limit ps limit or over it"
  if {[dict size $pins] > 20} {
    error "Slew: [dict size $pins] pins near the limit, more than this step is for"
  }
  set drivers {}
  dict for {pin item} $pins {
    lassign $item limit slew
    puts [format "Slew: %s %.1f ps (checked against %.0f ps)" $pin $slew $limit]
    if {abs($limit - $lowered) < 0.01} {
      set limit $slew_limit
    }
    lassign [pin_driver $pin] inst net sta_net
    if {$inst eq "" || [[$inst getMaster] isBlock]} {
      puts "Slew: $pin is driven by a port or a partition, left as it is"
      continue
    }
    # The lowest limit among a driver's loads is its target
    set name [$inst getName]
    if {[dict exists $drivers $name]} {
      set limit [expr {min($limit, [lindex [dict get $drivers $name] 3])}]
    }
    dict set drivers $name [list $inst $net $sta_net $limit]
  }

  set edits {}
  dict for {name item} $drivers {
    lassign $item inst net sta_net limit
    set old [$inst getMaster]
    if {![regexp {^(.+?)x[0-9p]+f?_ASAP7_75t_(R|L|SL)$} [$old getName] -> family]} {
      error "Slew: no size family for [$old getName] driving [$net getName]"
    }
    set candidates {}
    set fast [$db findMaster [regsub {_(R|L|SL)$} [$old getName] _SL]]
    if {$fast ne "NULL" && $fast ne $old} {
      lappend candidates [list swap $fast]
    }
    set sizes {}
    foreach lib [$db getLibs] {
      foreach master [$lib getMasters] {
        if {[regexp "^${family}x\[0-9\]+f?_ASAP7_75t_SL\$" [$master getName]] && \
            [$master getWidth] > [$old getWidth]} {
          lappend sizes [list [$master getWidth] $master]
        }
      }
    }
    foreach entry [lsort -integer -index 0 $sizes] {
      lappend candidates [list size [lindex $entry 1]]
    }
    set chosen ""
    foreach candidate $candidates {
      lassign $candidate kind master
      $inst swapMaster $master
      set target [expr {$limit - ($kind eq "swap" ? $swap_margin : $slew_margin)}]
      puts [format "Slew: %s %s to %s, worst load %.1f ps" $name [$old getName] [$master getName] [net_slew $sta_net]]
      if {[net_slew $sta_net] <= $target && [worst_slack -min -corner fast] >= min($hold_before, $hold_floor)} {
        set chosen [list $kind $name [$master getName]]
        break
      }
    }
    if {$chosen eq ""} {
      $inst swapMaster $old
      puts [format "Slew: %s (%s) on %s left as it is: no flavour or size within its margin of %.0f ps" $name [$old getName] [$net getName] $limit]
      continue
    }
    puts [format "Slew: %s %s (%s) to %s on %s, worst load %.1f ps" [lindex $chosen 0] $name [$old getName] \
      [lindex $chosen 2] [$net getName] [net_slew $sta_net]]
    lappend edits $chosen
  }
  puts [format "Chosen: setup %.1f ps at SS, hold %.1f ps at FF" [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

  set file [open $build_dir/5_slew.tcl w]
  puts $file "# Written by eco/top_slew.tcl (SLEW_STEP=choose): swap or size INSTANCE MASTER"
  foreach edit $edits {
    puts $file [list fix {*}$edit]
  }
  close $file
  puts "Slew fixes chosen: [llength $edits]"
} elseif {$step eq "apply"} {
  source [file dirname $flow_dir]/eco_route.tcl
  # The router report is written only where a cell was resized, and its
  # presence tells make to reroute (eco/layout.mk)
  file delete -force $build_dir/reports/5_slew_drc.rpt
  read_db $build_dir/$source.odb
  set block [ord::get_db_block]
  set edits {}
  proc fix {args} {
    global edits
    lappend edits $args
  }
  source $build_dir/5_slew.tcl
  foreach edit_file $edit_files {
    source $build_dir/$edit_file
  }

  # Names from a Verilog netlist carry no escapes, the database's do
  proc find_instance {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
  }

  # A hold buffer goes between a load pin and its net, beside the pin's
  # cell (left of an array's pin, which lies on the array's left edge)
  proc add_hold_buffer {pin_name master_name index} {
    global block db
    set slash [string last / $pin_name]
    set owner [find_instance [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$owner eq "NULL"} {
      error "Hold: no instance for $pin_name"
    }
    set iterm [$owner findITerm [string range $pin_name [expr {$slash + 1}] end]]
    set master [$db findMaster $master_name]
    if {$iterm eq "NULL" || $master eq "NULL"} {
      error "Hold: no pin $pin_name or master $master_name"
    }
    if {[[$owner getMaster] isBlock]} {
      lassign [$iterm getAvgXY] found x y
      set x [expr {$x - 2000}]
    } else {
      lassign [$owner getLocation] x y
    }
    set name   top_hold_buffer_$index
    set old    [$iterm getNet]
    set buffer [odb::dbInst_create $block $master $name]
    set net    [odb::dbNet_create $block ${name}_net]
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm A] connect $old
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    return $buffer
  }

  set resized {}
  set hold_count 0
  foreach edit $edits {
    lassign $edit kind name value
    if {$kind eq "buffer"} {
      puts "Fix: hold buffer $value before $name"
      lappend resized [add_hold_buffer $name $value $hold_count]
      incr hold_count
      continue
    }
    set inst [find_instance $name]
    if {$inst eq "NULL" || [$db findMaster $value] eq "NULL"} {
      error "Slew: no instance $name or master $value"
    }
    puts "Fix: $kind $name [[$inst getMaster] getName] to $value"
    $inst swapMaster [$db findMaster $value]
    if {$kind eq "size"} {
      lappend resized $inst
    } elseif {$kind ne "swap"} {
      error "Slew: unknown edit $edit"
    }
  }

  # Flavour swaps keep the footprint and the wires; a new size or a hold
  # buffer is legalized with every other cell locked, and its nets are
  # routed again
  if {[llength $resized] > 0} {
    source $platform_dir/setRC.tcl
    set_routing_layers -signal M2-M7 -clock M4-M7
    global_route -start_incremental
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $resized} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    global_connect
    set rerouted {}
    foreach inst $resized {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && $net ni $rerouted} {
          lappend rerouted $net
          if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
          }
        }
      }
    }
    global_route -end_incremental
    eco_detailed_route $block $build_dir/reports/5_slew_drc.rpt
  }
  write_db $build_dir/5_slew.odb

  time_extracted $build_dir/5_slew.spef
  puts [format "After: setup %.1f ps at SS, hold %.1f ps at FF in the functional mode, %d changes" \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast] [llength $edits]]
  report_check_types -max_slew -max_capacitance -violators
} else {
  error "SLEW_STEP must be choose or apply, not $step"
}

puts [format "Stage slew_%s: %.1f s on %d threads" $step [expr {([clock milliseconds] - $start) / 1000.0}] [ord::thread_count]]
