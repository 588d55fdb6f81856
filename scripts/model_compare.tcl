# =============================================================================
# model_compare.tcl : btb_top timing model against the routed database
# =============================================================================

# Two sessions for each corner under one boundary SDC. The routed session
# (MODEL_COMPARE_SIDE=routed) links both levels flat with the model's SDC,
# writes the boundary and the figures at every port. The model session
# (MODEL_COMPARE_SIDE=model) times the late and early models in a wrapper
# under the same boundary and judges the differences. The model's figures
# are derated already, so the model session sets no derate.

set script_dir  [file dirname [file normalize [info script]]]
set side        $::env(MODEL_COMPARE_SIDE)
set corner      $::env(CHECK_CORNER)
set revision    $::env(MODEL_REVISION)
set model_dir   $::env(HANDOFF_DIR)
set compare_dir $model_dir/model_compare
set model_name  btb_top_[string tolower $corner]
set started     [clock milliseconds]
set failures    0

set boundary_sdc   $compare_dir/boundary_$corner.sdc
set routed_figures $compare_dir/routed_$corner.tcl

proc fail_line {what message} {
  global failures revision corner
  puts "FAIL  model/$revision/$corner/$what  $message"
  incr failures
}

proc finish {} {
  global failures side revision corner started
  set memory 0
  if {![catch {open /proc/self/status} handle]} {
    regexp {VmHWM:\s+([0-9]+) kB} [read $handle] -> memory
    close $handle
  }
  puts [format "Model compare %s %s %s session: %.0f s, peak memory %.2f GB" $revision $corner $side \
          [expr {([clock milliseconds] - $started) / 1000.0}] [expr {$memory / 1048576.0}]]
  if {$failures > 0} {
    puts "model compare $revision $corner $side: $failures failures"
    exit 1
  }
  puts [expr {$side eq "model" ? "model compare: pass" : "model compare $side: pass"}]
  exit 0
}

# -----------------------------------------------------------------------------
# Boundary
# -----------------------------------------------------------------------------

# Edges off the model's slew axis, so that its tables are interpolated
set clock_period       1111
set setup_uncertainty  33
set hold_uncertainty   8
set clock_transition   30
set data_transition    60
set output_load        10

# Port groups, each port in exactly one
set port_groups {
  fetch   {fetch_*}
  predict {predict_*}
  refill  {refill_*}
  snoop   {snoop_*}
  rst_n   {rst_n}
  scan    {scan_in* scan_out* scan_enable test_mode}
}

proc port_group {name} {
  global port_groups
  regsub {\[[0-9]+\]$} $name {} base
  foreach {group patterns} $port_groups {
    foreach pattern $patterns {
      if {[string match $pattern $base]} {
        return $group
      }
    }
  }
  return ""
}

# Slack of the worst path from an input or to an output, or "" without a
# timed path. OpenSTA reads a port without a path as 0, so a 0 is looked up.
proc port_slack {port side edge} {
  set slack [get_property $port slack_${side}_$edge]
  if {abs($slack) > 1e-6 && abs($slack) < 1e20} {
    return $slack
  }
  set from_to [expr {[get_property $port direction] eq "input" ? "-${edge}_from" : "-${edge}_to"}]
  set path [lindex [find_timing_paths $from_to $port -path_delay $side] 0]
  if {$path eq ""} {
    return ""
  }
  return [get_property $path slack]
}

# Figures at every port: {port figure edge} -> ps. Requirements and
# clock-to-output come back from the slack with the uncertainty taken out.
proc port_figures {} {
  global clock_period setup_uncertainty hold_uncertainty
  set figures [dict create]
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name eq "clk"} {
      continue
    }
    set input [expr {[get_property $port direction] eq "input"}]
    foreach edge {rise fall} {
      set slack [port_slack $port max $edge]
      if {$slack ne ""} {
        dict set figures [list $name [expr {$input ? "setup" : "c2o_max"}] $edge] \
          [expr {$clock_period - $setup_uncertainty - $slack}]
      }
      set slack [port_slack $port min $edge]
      if {$slack ne ""} {
        if {$input} {
          dict set figures [list $name hold $edge] [expr {-$slack - $hold_uncertainty}]
        } else {
          dict set figures [list $name c2o_min $edge] [expr {$slack + $hold_uncertainty}]
        }
      }
    }
  }
  return $figures
}

# Insertion delay {edge early|late} -> ps, from the latency report
proc insertion {} {
  sta::redirect_string_begin
  if {[llength [get_cells -quiet u_btb_top]] > 0} {
    report_clock_latency -include_internal_latency -digits 4
  } else {
    report_clock_latency -digits 4
  }
  set text [sta::redirect_string_end]
  set latency [dict create]
  set edge ""
  foreach line [split $text \n] {
    if {[regexp {^(rise|fall) -> (rise|fall)$} [string trim $line] -> from to]} {
      set edge [expr {$from eq $to ? $from : ""}]
    } elseif {$edge ne "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $line -> early late]} {
      dict set latency [list $edge early] $early
      dict set latency [list $edge late] $late
    }
  }
  if {[dict size $latency] != 4} {
    error "no clock latency at both edges in the report"
  }
  return $latency
}

# -----------------------------------------------------------------------------
# Routed session
# -----------------------------------------------------------------------------

if {$side eq "routed"} {
  file mkdir $compare_dir
  set handle [open $boundary_sdc w]
  puts $handle "create_clock -name clk -period $clock_period \[get_ports clk\]
set_propagated_clock \[get_clocks clk\]
set_clock_uncertainty -setup $setup_uncertainty \[get_clocks clk\]
set_clock_uncertainty -hold  $hold_uncertainty \[get_clocks clk\]
set_input_transition $clock_transition \[get_ports clk\]
set_input_transition $data_transition \[all_inputs -no_clocks\]
set_input_delay  0 -clock clk \[all_inputs -no_clocks\]
set_output_delay 0 -clock clk \[all_outputs\]
set_load $output_load \[all_outputs\]"
  close $handle

  # The boundary is read after the model's own SDC and before the top's
  # SPEF is read again, so the port nets carry the load
  set ::env(CHECK_EXTRA_SDC) $boundary_sdc
  if {[catch {source $script_dir/flat_design.tcl} message]} {
    fail_line routed "could not run: $message"
    finish
  }
  if {[catch {
    set figures [port_figures]
    set latency [insertion]
    set handle [open $routed_figures w]
    puts $handle [list set routed_figures $figures]
    puts $handle [list set routed_latency $latency]
    close $handle
    puts "Model compare $revision $corner routed: [dict size $figures] port figures"
  } message]} {
    fail_line routed "could not run: $message"
  }
  finish
}

# -----------------------------------------------------------------------------
# Model session
# -----------------------------------------------------------------------------

if {$side ne "model"} {
  fail_line session "MODEL_COMPARE_SIDE is routed or model, not $side"
  finish
}

# A model other than the hand-off one (MODEL_LIB) reports elsewhere
# (MODEL_COMPARE_REPORT), so that the hand-off report stands
set late_lib  [expr {[info exists ::env(MODEL_LIB)] ? $::env(MODEL_LIB) : "$model_dir/$model_name.lib"}]
set early_lib [expr {[info exists ::env(MODEL_EARLY_LIB)] ? $::env(MODEL_EARLY_LIB) : "$model_dir/${model_name}_early.lib"}]
set report_file [expr {[info exists ::env(MODEL_COMPARE_REPORT)] ? $::env(MODEL_COMPARE_REPORT) : "$compare_dir/compare_$corner.rpt"}]
set differences_file [expr {[info exists ::env(MODEL_DIFFERENCES)] ? $::env(MODEL_DIFFERENCES) : "$script_dir/model_differences.txt"}]

if {[catch {
  foreach file [list $late_lib $early_lib $boundary_sdc $routed_figures $differences_file] {
    if {![file readable $file]} {
      error "no file $file"
    }
  }
  source $routed_figures

  # The early model times the min paths
  read_liberty -max $late_lib
  read_liberty -min $early_lib

  # Wrapper with the model's ports
  set lib_pins [get_lib_pins */btb_top/*]
  set ports [dict create]
  foreach pin $lib_pins {
    if {[regexp {^(.*)\[([0-9]+)\]$} [get_name $pin] -> base index]} {
      set direction [get_property $pin direction]
      if {[dict exists $ports $base]} {
        lassign [dict get $ports $base] direction low high
        dict set ports $base [list $direction [expr {min($low, $index)}] [expr {max($high, $index)}]]
      } else {
        dict set ports $base [list $direction $index $index]
      }
    }
  }
  foreach pin $lib_pins {
    set name [get_name $pin]
    if {![string match {*\[*} $name] && ![dict exists $ports $name]} {
      dict set ports $name [list [get_property $pin direction] {} {}]
    }
  }
  set wrapper [file dirname $report_file]/btb_top_model_$corner.v
  set handle [open $wrapper w]
  puts $handle "module btb_top_wrapper ([join [dict keys $ports] {, }]);"
  dict for {name entry} $ports {
    lassign $entry direction low high
    puts $handle "  $direction [expr {$low eq "" ? "" : "\[$high:$low\] "}]$name;"
  }
  puts $handle "  btb_top u_btb_top ([join [lmap name [dict keys $ports] {string cat .$name ($name)}] {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $wrapper
  link_design btb_top_wrapper
  read_sdc $boundary_sdc

  set model_figures [port_figures]
  set model_latency [insertion]

  # ---------------------------------------------------------------------------
  # Explained differences
  # ---------------------------------------------------------------------------

  # Lines of revision, corner, port pattern, figure, largest difference
  # (ps) and the reason, which is required
  set explained {}
  set handle [open $differences_file]
  set number 0
  foreach line [split [read $handle] \n] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(setup|hold|c2o_max|c2o_min|insertion)\s+([0-9.]+)\s+(\S.*)$} \
            $line -> line_revision line_corner pattern figure limit reason]} {
      error "line $number of [file tail $differences_file] is not revision, corner, ports, figure, limit and reason"
    }
    lappend explained [list $line_revision $line_corner $pattern $figure $limit $reason]
  }
  close $handle

  proc explanation {port figure difference} {
    global explained revision corner
    foreach entry $explained {
      lassign $entry line_revision line_corner pattern line_figure limit reason
      if {[string match $line_revision $revision] && [string match $line_corner $corner] && \
          [string match $pattern $port] && $line_figure eq $figure && abs($difference) <= $limit} {
        return $reason
      }
    }
    return ""
  }

  # ---------------------------------------------------------------------------
  # Port by port
  # ---------------------------------------------------------------------------

  set worst_figure {setup max hold max c2o_max max c2o_min min}
  set rows [dict create]
  set keys [lsort -unique [concat [dict keys $routed_figures] [dict keys $model_figures]]]
  foreach key $keys {
    lassign $key port figure edge
    set group [port_group $port]
    if {$group eq ""} {
      fail_line ports "port $port is in no group"
      continue
    }
    set in_routed [dict exists $routed_figures $key]
    set in_model  [dict exists $model_figures $key]
    if {$in_routed != $in_model} {
      fail_line $group "$port $figure $edge is timed in the [expr {$in_routed ? "routed database" : "model"}] only"
      continue
    }
    set routed [dict get $routed_figures $key]
    set model  [dict get $model_figures $key]
    set difference [expr {$model - $routed}]
    set pick [dict get $worst_figure $figure]
    if {![dict exists $rows $group $figure]} {
      dict set rows $group $figure [dict create routed $routed model $model largest 0.0 at ""]
    }
    set row [dict get $rows $group $figure]
    dict set row routed [expr "$pick\([dict get $row routed], $routed)"]
    dict set row model  [expr "$pick\([dict get $row model], $model)"]
    if {abs($difference) > abs([dict get $row largest])} {
      dict set row largest $difference
      dict set row at "$port $edge"
    }
    dict set rows $group $figure $row
    if {abs($difference) > 2.0} {
      set reason [explanation $port $figure $difference]
      if {$reason eq ""} {
        fail_line $group [format "%s %s %s: model %.1f ps, routed %.1f ps, difference %+.1f ps" \
                            $port $figure $edge $model $routed $difference]
      } else {
        puts [format "note  model/%s/%s/%s %s %s %s: difference %+.1f ps, explained: %s" \
                $revision $corner $group $port $figure $edge $difference $reason]
      }
    }
  }

  # Insertion delay, counted once in the model
  set insertion_rows {}
  foreach key [lsort [dict keys $routed_latency]] {
    set routed [dict get $routed_latency $key]
    set model  [dict get $model_latency $key]
    set difference [expr {$model - $routed}]
    lappend insertion_rows [list "clk [join $key { }]" $model $routed $difference]
    if {abs($difference) > 2.0 && [explanation clk insertion $difference] eq ""} {
      fail_line insertion [format "clk %s: model %.1f ps, routed %.1f ps, difference %+.1f ps" \
                             [join $key { }] $model $routed $difference]
    }
  }

  # ---------------------------------------------------------------------------
  # Report
  # ---------------------------------------------------------------------------

  set report [list "btb_top model $model_name against the routed database, $revision revision, func mode" \
                "clk $clock_period ps, clock edge $clock_transition ps, data edges $data_transition ps,\
output load $output_load fF, uncertainty $setup_uncertainty/$hold_uncertainty ps, input and output delays 0" \
                "Requirements and clock-to-output in ps from clk at the pin, the worst of each group;\
largest is the largest model less routed difference at one port" "" \
                [format "%-8s %-8s %10s %10s %8s %8s  %s" Group Figure Model Routed Diff Largest At]]
  foreach {group patterns} $port_groups {
    foreach figure {setup hold c2o_max c2o_min} {
      if {[dict exists $rows $group $figure]} {
        set row [dict get $rows $group $figure]
        lappend report [format "%-8s %-8s %10.1f %10.1f %+8.1f %+8.1f  %s" $group $figure \
                          [dict get $row model] [dict get $row routed] \
                          [expr {[dict get $row model] - [dict get $row routed]}] [dict get $row largest] [dict get $row at]]
      } else {
        lappend report [format "%-8s %-8s %10s %10s" $group $figure untimed untimed]
      }
    }
  }
  lappend report "" [format "%-17s %10s %10s %8s" Insertion Model Routed Diff]
  foreach entry $insertion_rows {
    lappend report [format "%-17s %10.1f %10.1f %+8.1f" {*}$entry]
  }
  set handle [open $report_file w]
  puts $handle [join $report \n]
  close $handle
  puts [join $report \n]
} message]} {
  fail_line model "could not run: $message"
}

finish
