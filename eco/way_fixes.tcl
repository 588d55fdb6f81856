# =============================================================================
# way_fixes.tcl : slew and scan-input hold on the final partition, last step
# =============================================================================

# Final revision only (eco/layout.mk), after way_repeaters.tcl, on
# BUILD_DIR/5_trim.odb. The base's closure stages after routing (ECO, trim)
# judge setup and hold in the functional mode and do not look at slew.
# After the final partition's full reroute and its repeater, its first
# sign-off run (run release-2) found two misses that those stages cannot
# see:
#   - 4 pins over the 320 ps slew limit at SS (354 ps at worst), all loads
#     of one BUFx2 in the L flavour with 20 loads;
#   - hold at FF in capture and shift mode, -0.7 ps, from scan_in[0] to the
#     scan input of the chain's first flop, behind two hold buffers that the
#     route stage had put there, whose wires the reroute had changed.
# This step finds both kinds of miss on the extracted database and mends
# them, in two sessions, as the trim stage does:
#   FIX_STEP=choose  extracts, writes BUILD_DIR/5_fixes.tcl: a faster
#                    flavour (same footprint) or a larger size for the
#                    driver of each net with a load pin within slew_margin
#                    of its limit at SS or FF, and a BUFx2 before each
#                    scan-path pin whose hold at FF from a scan input is
#                    below hold_margin
#   FIX_STEP=apply   reads the routed database, makes the changes,
#                    legalizes new and resized cells with every other cell
#                    locked, routes their nets again (flow/eco_route.tcl),
#                    writes BUILD_DIR/5_fixes.odb, then extracts that
#                    database and reports slew, setup and hold again
# Scan inputs are timed as the route stage times them: the scan straps are
# left free and scan_in gets the test modes' minimum of 0 from the mean
# clock arrival (/opt/signoff/sdc.tcl).

set flow_dir     [file normalize [file dirname [info script]]/../flow/btb_way]
set project_root [file dirname [file dirname $flow_dir]]
set build_dir    $::env(BUILD_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set step         $::env(FIX_STEP)
set_thread_count $::env(THREADS)
set start        [clock milliseconds]

set slew_margin 20.0
set hold_margin 3.0
set hold_name   BUFx2_ASAP7_75t_R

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
  foreach array {fakeram_256x64 fakeram_256x128} {
    read_liberty -corner $corner $lib_dir/$array.lib
  }
}
if {[info commands at_mean_arrival] eq ""} {
  source /opt/signoff/sdc.tcl
}

set db   [ord::get_db]
set unit 1000.0

proc slack {side corner} {
  return [worst_slack -$side -corner $corner]
}

# Extract the database in memory and time it in the functional mode with
# the scan inputs timed as in the route stage
proc time_extracted {spef} {
  global platform_dir project_root
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $project_root/constraints/btb_way_func.sdc
}

proc free_scan {} {
  unset_case_analysis [get_ports {test_mode scan_enable scan_in*}]
  set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_in*]
}

# The driver instance of a load pin's net, with the net in the database and
# in the timer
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

# Largest slew over a net's load pins, at any corner, in ps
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
  read_db $build_dir/5_trim.odb
  set block [ord::get_db_block]
  time_extracted $build_dir/5_fixes_before.spef
  puts [format "Before: setup %.1f ps at SS, hold %.1f ps at FF in the functional mode" [slack max slow] [slack min fast]]
  set edits {}

  # Slew, in the functional mode: each driver of a net with a load over its
  # limit takes the fast flavour, or else the smallest larger size of its
  # family in that flavour, that brings every load within the margin, with
  # hold at FF kept at or above the smaller of its figure before and 2 ps
  set hold_before [slack min fast]
  set drivers {}
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  puts $text
  foreach {line pin limit slew pin_slack} [regexp -all -inline -line -- {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $text] {
    lassign [pin_driver $pin] inst net sta_net
    if {$inst ne "" && ![dict exists $drivers [$inst getName]]} {
      dict set drivers [$inst getName] [list $inst $net $sta_net $limit]
    }
  }
  dict for {name item} $drivers {
    lassign $item inst net sta_net limit
    set old    [$inst getMaster]
    set target [expr {$limit - $slew_margin}]
    if {![regexp {^(.+?)x[0-9p]+f?_ASAP7_75t_(R|L|SL)$} [$old getName] -> family]} {
      error "Fixes: no size family for [$old getName] driving [$net getName]"
    }
    set candidates {}
    set fast [$db findMaster [regsub {_(R|L|SL)$} [$old getName] _SL]]
    if {$fast ne "NULL" && $fast ne $old} {
      lappend candidates [list swap $fast]
    }
    # Sizes such as x1p5 or xp33 are among the flow's don't-use cells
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
      if {[net_slew $sta_net] <= $target && [slack min fast] >= min($hold_before, 2.0)} {
        set chosen [list $kind $name [$master getName]]
        break
      }
    }
    if {$chosen eq ""} {
      $inst swapMaster $old
      puts [format "Slew: %s (%s) on %s left as it is: no flavour or size within %.0f ps" $name [$old getName] [$net getName] $target]
      continue
    }
    puts [format "Slew: %s %s (%s) to %s on %s, worst load %.1f ps (limit %.0f ps)" [lindex $chosen 0] $name [$old getName] \
      [lindex $chosen 2] [$net getName] [net_slew $sta_net] $limit]
    lappend edits $chosen
  }

  free_scan
  puts [format "Scan inputs timed: hold %.1f ps at FF" [slack min fast]]

  # Scan-input hold: a buffer before each pin on a path from a scan input
  # whose hold at FF is below the margin
  set scan_ports {}
  foreach port [get_ports scan_in*] {
    lappend scan_ports [get_full_name $port]
  }
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 200 -endpoint_path_count 1 -slack_max $hold_margin] {
    set start_name [get_full_name [get_property $path startpoint]]
    if {$start_name ni $scan_ports} {
      continue
    }
    set endpoint [get_property $path endpoint]
    set iterm    [sta::sta_to_db_pin $endpoint]
    puts [format "Scan hold: %s to %s, %.1f ps at FF" $start_name [get_full_name $endpoint] [get_property $path slack]]
    lappend edits [list hold [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }

  set file [open $build_dir/5_fixes.tcl w]
  puts $file "# Written by eco/way_fixes.tcl (FIX_STEP=choose): swap or size INSTANCE MASTER, hold INSTANCE PIN"
  foreach edit $edits {
    puts $file [list fix {*}$edit]
  }
  close $file
  puts "Fixes chosen: [llength $edits]"
} elseif {$step eq "apply"} {
  source [file dirname $flow_dir]/eco_route.tcl
  read_db $build_dir/5_trim.odb
  set block [ord::get_db_block]
  set edits {}
  proc fix {args} {
    global edits
    lappend edits $args
  }
  source $build_dir/5_fixes.tcl

  # Flavour swaps keep the footprint and the wires
  set placed_edits {}
  foreach edit $edits {
    lassign $edit kind name value
    if {$kind eq "swap"} {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "Fixes: no instance $name"
      }
      puts "Fix: [$inst getName] [[$inst getMaster] getName] to $value"
      $inst swapMaster [$db findMaster $value]
    } else {
      lappend placed_edits $edit
    }
  }

  if {[llength $placed_edits] > 0} {
    source $platform_dir/setRC.tcl
    set_routing_layers -signal M2-M5 -clock M4-M5
    global_route -start_incremental
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    set rerouted {}
    set number   0
    foreach edit $placed_edits {
      lassign $edit kind name value
      if {$kind eq "size"} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          error "Fixes: no instance $name"
        }
        puts "Fix: [$inst getName] [[$inst getMaster] getName] to $value"
        $inst swapMaster [$db findMaster $value]
        $inst setPlacementStatus PLACED
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $rerouted} {
            lappend rerouted $net
          }
        }
      } elseif {$kind eq "hold"} {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst findITerm $value] eq "NULL"} {
          error "Fixes: no pin $value on instance $name"
        }
        set iterm  [$inst findITerm $value]
        set old    [$iterm getNet]
        set buffer [odb::dbInst_create $block [$db findMaster $hold_name] scan_hold_buffer_$number]
        set new    [odb::dbNet_create $block scan_hold_buffer_${number}_net]
        $iterm disconnect
        $iterm connect $new
        [$buffer findITerm A] connect $old
        [$buffer findITerm Y] connect $new
        lassign [$iterm getAvgXY] found x y
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        lappend rerouted $old $new
        puts "Fix: scan_hold_buffer_$number ($hold_name) before $name/$value"
        incr number
      } else {
        error "Fixes: unknown edit $edit"
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    global_connect
    foreach net $rerouted {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    eco_detailed_route $block $build_dir/reports/5_fixes_drc.rpt
  }
  write_db $build_dir/5_fixes.odb

  # The step's figures, on the written database's extracted wires
  time_extracted $build_dir/5_fixes.spef
  puts [format "After: setup %.1f ps at SS, hold %.1f ps at FF in the functional mode, %d changes" \
    [slack max slow] [slack min fast] [llength $edits]]
  report_check_types -max_slew -max_capacitance -violators
  free_scan
  puts [format "After: hold %.1f ps at FF with the scan inputs timed" [slack min fast]]
  report_checks -path_delay min -corner fast -group_path_count 5 -format end
} else {
  error "FIX_STEP must be choose or apply, not $step"
}

puts [format "Stage fixes_%s: %.1f s on %d threads" $step [expr {([clock milliseconds] - $start) / 1000.0}] [ord::thread_count]]
