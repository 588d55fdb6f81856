# =============================================================================
# top_pins.tcl : sizes of the final top's partition clock buffers
# =============================================================================

# Final revision only (eco/layout.mk), after top_loop.tcl and before the
# apply session of top_slew.tcl, in sta with both levels linked flat
# (scripts/flat_design.tcl) on the rerouted top's extraction and the final
# partition's, at SS, with derates and uncertainty removed as in the
# project's skew check (scripts/hierarchy_skew.tcl).
#
# The block specification, section 10.2, holds the skew between a result
# register and the arrays that its redirect address reaches to 30 ps, also
# across partitions. The final partition clocks its arrays 28.5 ps ahead of
# its result registers at SS, so the four partition clock pins must lie
# within 1.5 ps of each other at the top; after the full reroute they lay
# 5.4 ps apart, and five pairs were over (run release-2, worst -33.9 ps).
#
# Each partition clock pin has a trunk buffer of its own
# (clock_trunk_u_wayN, BUFx12 R). This step chooses, for those four only,
# a size of the same family and flavour that is no wider than BUFx12, so
# that the cell stays inside its own footprint and no other cell moves;
# the R flavour keeps the share of fast cells as it was. Sizes below BUFx6f
# are left out: they raise the partition's input clock slew at SS from
# 22.5 ps to 35-43 ps, and with it the skew between the partition's own
# registers, whose launch-to-capture figure is 98.4 ps at SS against the
# specification's 100 ps (BUFx6f, at 29.1 ps, took it to 98.7 ps in a trial
# on the sign-off data of run release-2). The loop skew of
# every launch and capture pair is taken as in the project's check. Each
# single change is timed on its own, the sums of those changes rank every
# combination, and the best combinations by that sum are timed in full;
# the one with the smallest worst pair is written, and ties go to the one
# with fewer changes. Writes BUILD_DIR/5_pins.tcl, which the apply session
# of top_slew.tcl reads: a resized buffer is routed again there.

set build_dir    $::env(BUILD_DIR)
set project_root [file dirname [file dirname [file normalize [info script]]]]
set pins_start   [clock milliseconds]

if {$::env(CHECK_CORNER) ne "SS"} {
  error "Pins: the clock pins are balanced at SS, not $::env(CHECK_CORNER)"
}
source $project_root/scripts/flat_design.tcl

# Set after the flat design, whose script has variables of its own
set buffers      {clock_trunk_u_way0 clock_trunk_u_way1 clock_trunk_u_way2 clock_trunk_u_way3}
set sizes        {BUFx6f BUFx8 BUFx10 BUFx12}
set flavour      R
set verified     8
set loop_limit   30.0

unset_timing_derate
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold  0 [all_clocks]
foreach cell [get_cells -hierarchical *] {
  if {[string match ICG* [get_property $cell ref_name]]} {
    foreach pin [get_pins [get_full_name $cell]/ENA] {
      disconnect_pin [get_nets -of_objects $pin] $pin
    }
  }
}

foreach buffer $buffers {
  set cell [get_cells -quiet $buffer]
  if {$cell eq ""} {
    error "Pins: no cell $buffer at the top"
  }
  set original($buffer) [get_property $cell ref_name]
  if {$original($buffer) ne "BUFx12_ASAP7_75t_$flavour"} {
    error "Pins: $buffer is $original($buffer), not the BUFx12 $flavour that the trunk stage places"
  }
}

# Launch and capture pins of the redirect loop, as the skew check takes them
set way_copies [lsort [lmap cell [get_cells u_way*] {get_full_name $cell}]]
set pairs {}
foreach capture $way_copies {
  foreach cell [get_cells $capture/*] {
    if {[get_property $cell ref_name] ni {fakeram_256x64 fakeram_256x128}} {
      continue
    }
    set array [get_full_name $cell]
    foreach start [get_fanin -to [get_pins $array/addr_in*] -startpoints_only -flat] {
      set start_name [get_full_name $start]
      if {[regexp {^(u_way[0-9])/result_[^/]*/[A-Z]+$} $start_name -> launch]} {
        lappend pairs [list "$launch $capture" $start_name $array/clk]
      }
    }
  }
}
if {[llength $pairs] == 0} {
  error "Pins: no result register reaches an array"
}
set loop_pins {}
foreach pair $pairs {
  lassign $pair key start array_pin
  foreach pin [list $start $array_pin] {
    if {$pin ni $loop_pins} {
      lappend loop_pins $pin
    }
  }
}
puts "Pins: [llength $pairs] launch and capture pairs over [llength $loop_pins] clock pins"

# Mean of the early and late arrival of every loop clock pin
proc arrivals {} {
  global loop_pins
  set times [dict create]
  foreach name $loop_pins {
    set pin   [get_pins $name]
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e9} {
      error "Pins: no clock arrival at $name"
    }
    dict set times $name [expr {($late + $early) / 2.0}]
  }
  return $times
}

# Worst loop skew (largest magnitude over every pair) for a set of arrivals
proc worst_skew {times} {
  global pairs
  set worst 0.0
  foreach pair $pairs {
    lassign $pair key start array_pin
    set skew [expr {[dict get $times $array_pin] - [dict get $times $start]}]
    if {abs($skew) > abs($worst)} {
      set worst $skew
    }
  }
  return $worst
}

proc apply_sizes {choice} {
  global buffers flavour
  foreach buffer $buffers size $choice {
    replace_cell $buffer ${size}_ASAP7_75t_$flavour
  }
}

# Single changes, each from the BUFx12 of every buffer
set base_choice [lrepeat [llength $buffers] BUFx12]
set base_times  [arrivals]
set base_worst  [worst_skew $base_times]
puts [format "Pins: worst loop skew %+.1f ps at SS before" $base_worst]
set delta [dict create]
set indices {}
for {set index 0} {$index < [llength $buffers]} {incr index} {
  lappend indices $index
}
foreach buffer $buffers index $indices {
  foreach size $sizes {
    if {$size eq "BUFx12"} {
      continue
    }
    set choice [lreplace $base_choice $index $index $size]
    apply_sizes $choice
    set times [arrivals]
    dict for {name time} $times {
      dict set delta "$index $size" $name [expr {$time - [dict get $base_times $name]}]
    }
    puts [format "Pins: %s %s alone, worst %+.1f ps" $buffer $size [worst_skew $times]]
  }
}
apply_sizes $base_choice

# Every combination ranked by the sum of its single changes
proc combinations {count} {
  global sizes
  if {$count == 0} {
    return [list {}]
  }
  set out {}
  foreach rest [combinations [expr {$count - 1}]] {
    foreach size $sizes {
      lappend out [concat [list $size] $rest]
    }
  }
  return $out
}
set ranked {}
foreach choice [combinations [llength $buffers]] {
  set times $base_times
  set changes 0
  foreach size $choice index $indices {
    if {$size eq "BUFx12"} {
      continue
    }
    incr changes
    dict for {name shift} [dict get $delta "$index $size"] {
      dict set times $name [expr {[dict get $times $name] + $shift}]
    }
  }
  lappend ranked [list [expr {abs([worst_skew $times])}] $changes $choice]
}
set ranked [lsort -real -index 0 [lsort -integer -index 1 $ranked]]

# The best by that sum, timed in full
set best [list [expr {abs($base_worst)}] 0 $base_choice $base_worst]
foreach entry [lrange $ranked 0 [expr {$verified - 1}]] {
  lassign $entry predicted changes choice
  apply_sizes $choice
  set worst [worst_skew [arrivals]]
  puts [format "Pins: %s, sum of single changes %.1f ps, timed %+.1f ps" $choice $predicted $worst]
  lassign $best best_abs best_changes
  if {abs($worst) < $best_abs - 0.05 || (abs(abs($worst) - $best_abs) <= 0.05 && $changes < $best_changes)} {
    set best [list [expr {abs($worst)}] $changes $choice $worst]
  }
}
lassign $best best_abs best_changes best_choice best_worst
apply_sizes $best_choice

set file [open $build_dir/5_pins.tcl w]
puts $file "# Written by eco/top_pins.tcl: size INSTANCE MASTER"
foreach buffer $buffers size $best_choice {
  if {$size ne "BUFx12"} {
    puts $file [list fix size $buffer ${size}_ASAP7_75t_$flavour]
  }
}
close $file
puts [format "Pins: chosen %s, worst loop skew %+.1f ps at SS (limit %.0f), %d buffers resized" \
  $best_choice $best_worst $loop_limit $best_changes]
if {abs($best_worst) > $loop_limit} {
  puts "Pins: no combination brings the loop skew within the limit; left to the project's skew check"
}
puts [format "Stage pins: %.1f s" [expr {([clock milliseconds] - $pins_start) / 1000.0}]]
