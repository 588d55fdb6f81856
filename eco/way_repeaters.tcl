# =============================================================================
# way_repeaters.tcl : repeaters on the final partition's last setup misses
# =============================================================================

# Final revision only (eco/layout.mk), after the base's trim stage, on
# BUILD_DIR/5_trim.odb. The base's stages leave the final partition's
# slowest path, from lookup_start to result_type[0], 4 to 15 ps short at SS
# once routed and extracted, with every cell on it in the fastest flavour.
# Its last two gates drive 38 um and 63 um of wire across the partition, from
# the channel west of the even tag array to the result register at the north
# edge; the first of them, an AO221x2, which has no larger size, takes 60 to
# 67 ps and its wire another 30 ps, and leaves a 105 ps slew at the second.
# Sizing can go no further there, and flavour swaps keep the tree's leaf
# buffer of that register at its slowest already. This stage puts a strong
# buffer (BUFx12f) right after the driver of the single-load net, by wire
# delay, of each path still short of the margin, so that the buffer drives
# the wire and the weak gate drives the buffer alone.
#
# A first version put the buffer halfway along the wire. Halfway lies over
# the tag arrays, so the legalizer moved it to the far end of the wire,
# beside the second gate, where it took 58 ps behind an 83 ps slew and the
# path gained nothing (-4.4 ps against -3.8 ps, on a copy of the partition's
# ECO database rerouted in full).
#
# Extraction drops the router's patches from the database, so the stage runs
# in two sessions, as the trim stage does:
#   REPEATER_STEP=choose  extracts, finds the paths and the nets, and writes
#                         BUILD_DIR/5_repeaters.tcl (empty when no path is
#                         short)
#   REPEATER_STEP=apply   reads the routed database, puts the repeaters in,
#                         legalizes them with every other cell locked, routes
#                         the changed nets again (flow/eco_route.tcl) and
#                         writes BUILD_DIR/5_repeaters.odb; then it extracts
#                         that database and reports setup and hold again
# The buffer is put at the driver's pin and legalized from there. No
# timing estimate of the new nets is made before routing; the second
# session's extraction gives the stage's figure.

set flow_dir     [file normalize [file dirname [info script]]/../flow/btb_way]
set project_root [file dirname [file dirname $flow_dir]]
set build_dir    $::env(BUILD_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set step         $::env(REPEATER_STEP)
set_thread_count $::env(THREADS)
set start        [clock milliseconds]

set margin        3.0
set max_paths     5
set min_length    15.0
set repeater_name BUFx12f_ASAP7_75t_SL

# -----------------------------------------------------------------------------
# Libraries, database and parasitics
# -----------------------------------------------------------------------------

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

set db    [ord::get_db]
set unit  1000.0

proc slack {side corner} {
  return [worst_slack -$side -corner $corner]
}

# Centre of an instance terminal, in um
proc pin_xy {iterm} {
  global unit
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / $unit}] [expr {$y / $unit}]]
}

if {$step eq "choose"} {
  read_db $build_dir/5_trim.odb
  set block [ord::get_db_block]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/5_repeaters_before.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/5_repeaters_before.spef
  }
  set ::clock_tree_built 1
  read_sdc $project_root/constraints/btb_way_func.sdc
  puts [format "Before: setup %.1f ps at SS, hold %.1f ps at FF" [slack max slow] [slack min fast]]

  # On each path short of the margin, the data net with one load, at least
  # min_length um from driver to load, whose wire takes the most delay on
  # the path at SS
  set chosen {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count $max_paths -endpoint_path_count 1] {
    set path_slack [get_property $path slack]
    if {$path_slack >= $margin} {
      continue
    }
    set best ""
    set best_delay 0.0
    set points [get_property $path points]
    for {set k 0} {$k < [llength $points] - 1} {incr k} {
      set point [lindex $points $k]
      set pin   [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_full_name [$pin instance]] eq ""} {
        continue
      }
      set driver [sta::sta_to_db_pin $pin]
      set net    [$driver getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
        continue
      }
      set next  [lindex $points [expr {$k + 1}]]
      set load  [sta::sta_to_db_pin [get_property $next pin]]
      set delay [expr {[get_property $next arrival] - [get_property $point arrival]}]
      lassign [pin_xy $driver] x1 y1
      lassign [pin_xy $load] x2 y2
      set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
      if {$length >= $min_length && $delay > $best_delay && [lsearch -exact -index 0 $chosen [$net getName]] < 0} {
        set best [list [$net getName] [$driver getInst] [[$driver getMTerm] getName] $load $x1 $y1 $x2 $y2 $length $delay]
        set best_delay $delay
      }
    }
    set endpoint [get_full_name [get_property $path endpoint]]
    if {$best eq ""} {
      puts [format "Path to %s: %.1f ps, no single-load net of %.0f um or more" $endpoint $path_slack $min_length]
      continue
    }
    lassign $best name inst term load x1 y1 x2 y2 length delay
    puts [format "Path to %s: %.1f ps at SS; net %s from %s/%s, %.1f um, %.1f ps of wire, (%.2f, %.2f) to (%.2f, %.2f)" \
      $endpoint $path_slack $name [$inst getName] $term $length $delay $x1 $y1 $x2 $y2]
    lappend chosen [list $name [$inst getName] $term $x1 $y1]
  }

  set file [open $build_dir/5_repeaters.tcl w]
  puts $file "# Written by eco/way_repeaters.tcl (REPEATER_STEP=choose): net, driver, driver pin, x, y in um"
  set count 0
  foreach item $chosen {
    puts $file [list repeater {*}$item]
    incr count
  }
  close $file
  puts "Repeaters chosen: $count"
} elseif {$step eq "apply"} {
  source [file dirname $flow_dir]/eco_route.tcl
  read_db $build_dir/5_trim.odb
  set block [ord::get_db_block]
  set master [$db findMaster $repeater_name]
  set edits {}
  proc repeater {net_name driver_name term x y} {
    global edits
    lappend edits [list $net_name $driver_name $term $x $y]
  }
  source $build_dir/5_repeaters.tcl

  if {[llength $edits] > 0} {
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
    set number 0
    foreach edit $edits {
      lassign $edit net_name driver_name term x y
      set net    [$block findNet $net_name]
      set driver [$block findInst $driver_name]
      if {$net eq "NULL" || $driver eq "NULL"} {
        error "Repeaters: net $net_name or driver $driver_name not in the database"
      }
      set iterm  [$driver findITerm $term]
      set name   setup_repeater_$number
      set buffer [odb::dbInst_create $block $master $name]
      set new    [odb::dbNet_create $block ${name}_net]
      $iterm disconnect
      $iterm connect $new
      [$buffer findITerm A] connect $new
      [$buffer findITerm Y] connect $net
      $buffer setLocation [expr {round($x * $unit)}] [expr {round($y * $unit)}]
      $buffer setPlacementStatus PLACED
      lappend rerouted $net $new
      puts [format "Repeater %s (%s) on %s after %s/%s near (%.2f, %.2f)" $name $repeater_name $net_name $driver_name $term $x $y]
      incr number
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
    eco_detailed_route $block $build_dir/reports/5_repeaters_drc.rpt
  }
  write_db $build_dir/5_repeaters.odb

  # The stage's figures, on the written database's extracted wires
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/5_repeaters.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/5_repeaters.spef
  }
  set ::clock_tree_built 1
  read_sdc $project_root/constraints/btb_way_func.sdc
  puts [format "After: setup %.1f ps at SS, hold %.1f ps at FF, %d repeaters" [slack max slow] [slack min fast] [llength $edits]]
  report_checks -path_delay max -corner slow -group_path_count 5 -format end
  report_checks -path_delay min -corner fast -group_path_count 5 -format end
  report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
} else {
  error "REPEATER_STEP must be choose or apply, not $step"
}

puts [format "Stage repeaters_%s: %.1f s on %d threads" $step [expr {([clock milliseconds] - $start) / 1000.0}] [ord::thread_count]]
