# =============================================================================
# flat_timing.tcl : flat setup, hold and redirect loop, one corner
# =============================================================================

set script_dir [file dirname [file normalize [info script]]]
set mode       $::env(CHECK_MODE)
set corner     $::env(CHECK_CORNER)
set report_dir [expr {[info exists ::env(CHECK_REPORTS)] ? $::env(CHECK_REPORTS) : ""}]
set failures   0

proc verdict {name ok figure} {
  global failures
  puts [format "%s  %-34s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $figure]
  if {!$ok} {
    incr failures
  }
}

# Launch time and reference of the input path in a report, taken from the
# line ahead of its input external delay
proc input_launch {report} {
  set previous ""
  foreach line [split $report \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+input external delay} $line -> delay time]} {
      set reference "clock edge"
      regexp {^\s*-?[0-9.]+\s+-?[0-9.]+\s+[v^]\s+(\S+)} $previous -> reference
      return [list [expr {$time - $delay}] $reference]
    }
    set previous $line
  }
  error "no input external delay in the port path report"
}

# Slack in ps, or an error when nothing was timed
proc timed {value what} {
  if {abs($value) > 1e9} {
    error "no path timed for $what"
  }
  return $value
}

if {[catch {source $script_dir/flat_design.tcl} message]} {
  verdict flat/$mode/$corner 0 "could not run: $message"
  exit 1
}

set status [catch {

  # ---------------------------------------------------------------------------
  # Setup at the slow corner, hold at every corner
  # ---------------------------------------------------------------------------

  set setup_wns [timed [worst_slack -max] "setup in $mode"]
  set setup_tns [total_negative_slack -max]
  set hold_wns  [timed [worst_slack -min] "hold in $mode"]
  set hold_tns  [total_negative_slack -min]

  set setup_figure [format "WNS %+.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
  set hold_figure  [format "WNS %+.1f ps, TNS %.1f ps" $hold_wns $hold_tns]
  if {$corner eq "SS"} {
    verdict flat/setup/$mode/$corner [expr {$setup_wns >= 0}] $setup_figure
  } else {
    puts "note  flat/setup/$mode/$corner not judged at this corner: $setup_figure"
  }
  verdict flat/hold/$mode/$corner [expr {$hold_wns >= 0}] $hold_figure

  # Port paths apart from internal ones
  group_path -name inputs  -from [all_inputs]
  group_path -name outputs -to [all_outputs]
  foreach {check delay} {setup max hold min} {
    sta::redirect_string_begin
    report_checks -path_delay $delay -group_path_count 1 -format end -digits 1
    set figures {}
    set group   ""
    foreach line [split [sta::redirect_string_end] \n] {
      if {[regexp {^\S+ group (\S+)} $line -> group]} {
        continue
      }
      if {$group ne "" && [regexp {(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)( \(\S+\))?$} $line -> required actual slack]} {
        lappend figures [format "%s %+.1f ps" $group $slack]
        set group ""
      }
    }
    puts "note  flat/$check/$mode/$corner by group: [join $figures {, }]"
  }

  # ---------------------------------------------------------------------------
  # Registers that no clock reaches
  # ---------------------------------------------------------------------------

  # OpenSTA passes no edge through a clock gate whose test input is held at
  # 1, so in shift mode the gated registers drop out of timing. That is
  # noted there, and fails in the other modes.
  set unclocked {}
  set clock_pins [all_registers -edge_triggered -clock_pins]
  foreach pin $clock_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
      lappend unclocked [get_full_name $pin]
    }
  }
  set clocked_figure "[llength $unclocked] of [llength $clock_pins] register clock pins without a clock [lrange $unclocked 0 1]"
  if {$mode eq "shift"} {
    puts "note  flat/clocked/$mode/$corner $clocked_figure"
  } else {
    verdict flat/clocked/$mode/$corner [expr {[llength $unclocked] == 0}] $clocked_figure
  }

  # ---------------------------------------------------------------------------
  # Port reference
  # ---------------------------------------------------------------------------

  # Mean clock arrival at the top's own flip-flops, midway between early
  # and late, with the partitions and the arrays left out
  set top_arrivals {}
  foreach pin $clock_pins {
    if {[string match u_way* [get_full_name $pin]] || \
        [string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set first [get_property $pin arrival_min_rise]
    set last  [get_property $pin arrival_max_rise]
    if {[string is double -strict $first] && [string is double -strict $last] && abs($last) < 1e9} {
      lappend top_arrivals [expr {($first + $last) / 2}]
    }
  }
  if {[llength $top_arrivals] == 0} {
    error "no clocked flip-flop of the top"
  }
  set top_mean [expr {[tcl::mathop::+ {*}$top_arrivals] / [llength $top_arrivals]}]

  # The worst input hold path, and the setup path from the same port. Hold
  # launches at the reference's early arrival and setup at its late one,
  # so their midpoint is compared with the mean. The SDC takes the register
  # nearest the mean, well within 5 ps of it, while the mean over both
  # levels' registers lies tens of ps away.
  sta::redirect_string_begin
  report_checks -from [all_inputs -no_clocks] -path_delay min -format full_clock_expanded -digits 2
  set hold_report [sta::redirect_string_end]
  if {![regexp {Startpoint: (\S+) \(input port} $hold_report -> port]} {
    verdict flat/ports/$mode/$corner 0 "no input path timed against the clock"
  } else {
    sta::redirect_string_begin
    report_checks -from [get_ports $port] -path_delay max -format full_clock_expanded -digits 2
    set setup_report [sta::redirect_string_end]
    lassign [input_launch $hold_report] early reference
    lassign [input_launch $setup_report] late late_reference
    set middle [expr {($early + $late) / 2}]
    verdict flat/ports/$mode/$corner [expr {$reference eq $late_reference && abs($middle - $top_mean) <= 5.0}] \
      [format "%s from %s at %.1f / %.1f ps, mid %.1f ps, top mean %.1f ps over %d flip-flops" \
         $port $reference $early $late $middle $top_mean [llength $top_arrivals]]
    if {$report_dir ne ""} {
      file mkdir $report_dir
      set handle [open $report_dir/ports_${mode}_${corner}.rpt w]
      puts $handle $hold_report
      puts $handle $setup_report
      close $handle
    }
  }

  if {$report_dir ne ""} {
    file mkdir $report_dir
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
      -fields {slew capacitance fanout} -digits 1 > $report_dir/setup_${mode}_${corner}.rpt
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
      -fields {slew capacitance fanout} -digits 1 > $report_dir/hold_${mode}_${corner}.rpt
  }

  # ---------------------------------------------------------------------------
  # Redirect loop, every partition to every partition
  # ---------------------------------------------------------------------------

  # The loop is a functional path at 900 MHz, so it is judged in func mode
  # at the slow corner only. It starts at the result registers of one copy
  # and ends at the address pins of the tag and target arrays of another.
  if {$mode eq "func" && $corner eq "SS"} {
    set registers {}
    foreach cell [all_registers -cells] {
      dict set registers [get_full_name $cell] 1
    }
    set loop_worst 1e30
    foreach launch $way_copies {
      set results {}
      foreach cell [get_cells $launch/result_*] {
        if {[dict exists $registers [get_full_name $cell]]} {
          lappend results $cell
        }
      }
      if {[llength $results] == 0} {
        error "no result registers in $launch"
      }
      foreach capture $way_copies {
        set address_pins {}
        foreach cell [get_cells $capture/*] {
          if {[get_property $cell ref_name] in {fakeram_256x64 fakeram_256x128}} {
            lappend address_pins {*}[get_pins [get_full_name $cell]/addr_in*]
          }
        }
        if {[llength $address_pins] != 32} {
          error "$capture has [llength $address_pins] tag and target array address pins, not 32"
        }
        set ends [find_timing_paths -from $results -to $address_pins -path_delay max -sort_by_slack]
        if {[llength $ends] == 0} {
          verdict flat/loop/$launch/$capture 0 "no path from the result registers to the array addresses"
          continue
        }
        set path_end [lindex $ends 0]
        set slack    [sta::time_sta_ui [$path_end slack]]
        set loop_worst [expr {min($loop_worst, $slack)}]
        verdict flat/loop/$launch/$capture [expr {$slack >= 0}] \
          [format "slack %+.1f ps to %s" $slack [get_full_name [[$path_end vertex] pin]]]
        if {$report_dir ne ""} {
          report_checks -from $results -to $address_pins -path_delay max -format full_clock_expanded \
            -fields {slew capacitance fanout} -digits 1 >> $report_dir/loop_${corner}.rpt
        }
      }
    }
    puts [format "loop  worst pair slack %+.1f ps" $loop_worst]
  }

  # Hold on the loop, at both corners. The lookup inputs take the
  # partition's hold buffers, and the top delivers them earliest at FF.
  if {$mode eq "func"} {
    set registers {}
    foreach cell [all_registers -cells] {
      dict set registers [get_full_name $cell] 1
    }
    set address_pins {}
    foreach capture $way_copies {
      foreach cell [get_cells $capture/*] {
        if {[get_property $cell ref_name] in {fakeram_256x64 fakeram_256x128}} {
          lappend address_pins {*}[get_pins [get_full_name $cell]/addr_in*]
        }
      }
    }
    if {[llength $address_pins] != 32 * [llength $way_copies]} {
      error "[llength $address_pins] tag and target array address pins, not [expr {32 * [llength $way_copies]}]"
    }
    foreach launch $way_copies {
      set results {}
      foreach cell [get_cells $launch/result_*] {
        if {[dict exists $registers [get_full_name $cell]]} {
          lappend results $cell
        }
      }
      set ends [find_timing_paths -from $results -to $address_pins -path_delay min -sort_by_slack]
      if {[llength $ends] == 0} {
        verdict flat/loop_hold/$launch/$corner 0 "no path from the result registers to the array addresses"
        continue
      }
      set path_end [lindex $ends 0]
      set slack    [sta::time_sta_ui [$path_end slack]]
      verdict flat/loop_hold/$launch/$corner [expr {$slack >= 0}] \
        [format "slack %+.1f ps to %s" $slack [get_full_name [[$path_end vertex] pin]]]
    }
  }

} message]

if {$status} {
  verdict flat/$mode/$corner 0 "could not run: $message"
}
if {$failures > 0} {
  puts "flat timing $mode $corner: $failures failures"
  exit 1
}
puts "flat timing $mode $corner: pass"
