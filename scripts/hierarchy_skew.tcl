# =============================================================================
# hierarchy_skew.tcl : clock skew across both levels, one corner
# =============================================================================

set script_dir     [file dirname [file normalize [info script]]]
set corner         $::env(CHECK_CORNER)
set skew_limit     100.0
set loop_limit     30.0
set failures       0

proc verdict {name ok figure} {
  global failures
  puts [format "%s  %-34s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $figure]
  if {!$ok} {
    incr failures
  }
}

if {[catch {source $script_dir/flat_design.tcl} message]} {
  verdict skew/$corner 0 "could not run: $message"
  exit 1
}

set status [catch {

  # Skew is judged on nominal latencies. Derates and uncertainty have their
  # own shares of the period, so both are removed once the ports have been
  # placed at the mean arrival.
  unset_timing_derate
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold  0 [all_clocks]

  # A clock gate sits at the root of the tree that it gates, ahead of every
  # register, by design. Its enable pins are disconnected in this session,
  # which leaves the clock through it, so that the pairs below are
  # registers and arrays only.
  foreach cell [get_cells -hierarchical *] {
    if {[string match ICG* [get_property $cell ref_name]]} {
      foreach pin [get_pins [get_full_name $cell]/ENA] {
        disconnect_pin [get_nets -of_objects $pin] $pin
      }
    }
  }

  # ---------------------------------------------------------------------------
  # Arrival at every register and array clock pin
  # ---------------------------------------------------------------------------

  set arrival   [dict create]
  set groups    [dict create]
  set unclocked {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set name  [get_full_name $pin]
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e9} {
      lappend unclocked $name
      continue
    }
    set time [expr {($late + $early) / 2.0}]
    dict set arrival $name $time

    set level [lindex [split $name /] 0]
    if {![string match u_way* $level] || [llength [split $name /]] < 3} {
      set level top
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set kind   [expr {[string match fakeram* $master] ? "arrays" : "registers"}]
    dict lappend groups "$level $kind" $time
  }

  puts [format "%-20s %7s %10s %10s %10s" group pins "min (ps)" "mean (ps)" "max (ps)"]
  foreach key [lsort [dict keys $groups]] {
    set times [dict get $groups $key]
    set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "%-20s %7d %10.1f %10.1f %10.1f" $key [llength $times] \
      [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
  }
  verdict skew/clocked/$corner [expr {[llength $unclocked] == 0}] \
    "[dict size $arrival] clock pins with an arrival, [llength $unclocked] without [lrange $unclocked 0 2]"
  if {[dict size $arrival] == 0} {
    error "no register clock pin has an arrival"
  }

  # ---------------------------------------------------------------------------
  # Launch to capture, every timed pair
  # ---------------------------------------------------------------------------

  # The timer pairs each launching register with every register or array
  # that its data reaches, across both levels, and keeps the largest skew
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1
  set setup_skew [worst_clock_skew -setup]
  set hold_skew  [worst_clock_skew -hold]
  set worst      [expr {max(abs($setup_skew), abs($hold_skew))}]
  if {$worst == 0.0} {
    error "no launch and capture pair found"
  }
  verdict skew/launch_capture/$corner [expr {$worst <= $skew_limit}] \
    [format "%.1f ps (setup pairs %+.1f, hold pairs %+.1f), limit %.0f" $worst $setup_skew $hold_skew $skew_limit]

  # ---------------------------------------------------------------------------
  # Redirect loop, result registers to the arrays of every copy
  # ---------------------------------------------------------------------------

  # A result register counts against an array only where its data reaches
  # that array's address pins. The sign is capture less launch, so a
  # negative figure is an array clocked ahead of the register.
  set loop [dict create]
  foreach capture $way_copies {
    foreach cell [get_cells $capture/*] {
      if {[get_property $cell ref_name] ni {fakeram_256x64 fakeram_256x128}} {
        continue
      }
      set array      [get_full_name $cell]
      set array_time [dict get $arrival $array/clk]
      foreach start [get_fanin -to [get_pins $array/addr_in*] -startpoints_only -flat] {
        set start_name [get_full_name $start]
        if {![regexp {^(u_way[0-9])/result_[^/]*/[A-Z]+$} $start_name -> launch]} {
          continue
        }
        if {![dict exists $arrival $start_name]} {
          continue
        }
        set skew [expr {$array_time - [dict get $arrival $start_name]}]
        set key  "$launch $capture"
        if {![dict exists $loop $key] || abs($skew) > abs([lindex [dict get $loop $key] 0])} {
          dict set loop $key [list $skew $start_name $array]
        }
      }
    }
  }
  foreach launch $way_copies {
    foreach capture $way_copies {
      if {![dict exists $loop "$launch $capture"]} {
        verdict skew/loop/$launch/$capture/$corner 0 "no result register reaches the arrays"
        continue
      }
      lassign [dict get $loop "$launch $capture"] skew start array
      verdict skew/loop/$launch/$capture/$corner [expr {abs($skew) <= $loop_limit}] \
        [format "%+.1f ps, %s to %s, limit %.0f" $skew $start $array $loop_limit]
    }
  }

} message]

if {$status} {
  verdict skew/$corner 0 "could not run: $message"
}
if {$failures > 0} {
  puts "hierarchy skew $corner: $failures failures"
  exit 1
}
puts "hierarchy skew $corner: pass"
