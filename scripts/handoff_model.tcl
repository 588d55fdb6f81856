# =============================================================================
# handoff_model.tcl : Liberty timing model of btb_top at one corner
# =============================================================================

# One session for each corner, with that corner's libraries alone, since
# write_timing_model gives every corner of a session the slow
# clock-to-output.
#
# The partitions are timed flat, through their netlists and extraction
# (flat_design.tcl), rather than through their timing views. The views
# leave out the skew between a partition's result registers and its arrays
# (up to 28.5 ps in the final revision), and their figures are nominal.

set script_dir [file dirname [file normalize [info script]]]
set model_name btb_top_[string tolower $::env(CHECK_CORNER)]
set out_dir    $::env(HANDOFF_DIR)
set started    [clock milliseconds]

proc fail {message} {
  global model_name
  puts "FAIL  model/$model_name  $message"
  exit 1
}

if {[catch {source $script_dir/flat_design.tcl} message]} {
  fail "could not run: $message"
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

# Earliest and latest clock latency at the registers, by clock edge
proc clock_latency {} {
  sta::redirect_string_begin
  report_clock_latency -digits 4
  set text [sta::redirect_string_end]
  set latency {}
  set edge ""
  foreach line [split $text \n] {
    if {[regexp {^(rise|fall) -> (rise|fall)$} [string trim $line] -> from to]} {
      if {$from ne $to} {
        error "clock reaches registers inverted ($from -> $to), which the model does not carry"
      }
      set edge $from
    } elseif {$edge ne "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $line -> early late]} {
      dict set latency $edge [list $early $late]
    }
  }
  if {[lsort [dict keys $latency]] ne {fall rise}} {
    error "no clock latency at both edges in the report"
  }
  return $latency
}

# Slew limit and slew of every limited pin on a net: {pin {limit slew}}
proc net_slew_limits {net} {
  sta::redirect_string_begin
  report_check_types -max_slew -net $net -max_count 10000 -verbose
  set text [sta::redirect_string_end]
  set limits {}
  set pin ""
  foreach line [split $text \n] {
    if {[regexp {^Pin (\S+)} $line -> pin]} {
      continue
    }
    if {$pin ne "" && [regexp {^max slew\s+(-?[0-9.]+)} $line -> limit]} {
      dict set limits $pin limit $limit
    } elseif {$pin ne "" && [regexp {^slew\s+(-?[0-9.]+)} $line -> slew]} {
      dict set limits $pin slew $slew
    }
  }
  return $limits
}

# Linear inter- and extrapolation in a table of one axis
proc table_at {axis values x} {
  set last [expr {[llength $axis] - 2}]
  for {set i 0} {$i < $last && $x > [lindex $axis [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $axis $i]
  set x1 [lindex $axis [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

proc number_list {values} {
  return [join [lmap value $values {format %.4f $value}] ", "]
}

# One Liberty table, 1-D or 2-D, at the indentation of a timing group
proc liberty_table {kind template axes rows} {
  set text "        $kind\($template\) \{\n"
  set index 0
  foreach axis $axes {
    append text "          index_[incr index]\(\"[number_list $axis]\"\);\n"
  }
  set quoted [lmap row $rows {string cat \" [number_list $row] \"}]
  append text "          values\([join $quoted ", \\\n                 "]\);\n"
  append text "        \}\n"
  return $text
}

set status [catch {

  # ---------------------------------------------------------------------------
  # Nominal model
  # ---------------------------------------------------------------------------

  # write_timing_model sets the SDC's derates aside while it builds the
  # model, so every figure it writes is nominal, each check is taken at ideal
  # edges and each clock-to-output is the latest. Its pins, bus types and
  # output transition tables are kept. Its figures are checked against the
  # timing graph without derates, and replaced by the graph's derated ones.

  file mkdir $out_dir
  set raw_file $out_dir/$model_name.nominal.lib
  write_timing_model -library_name $model_name -cell_name btb_top $raw_file
  set handle [open $raw_file]
  set raw_text [read $handle]
  close $handle
  file delete $raw_file

  # Pin groups of the written text, by pin
  set raw_pins [dict create]
  set at 0
  while {[regexp -start $at -indices {\n    pin\("([^"]+)"\) \{\n} $raw_text match name_at]} {
    set pin_name [string range $raw_text {*}$name_at]
    set body_start [expr {[lindex $match 1] + 1}]
    set body_end [string first "\n    \}\n" $raw_text $body_start]
    if {$body_end < 0} {
      error "pin $pin_name of the written model has no end"
    }
    dict set raw_pins $pin_name [list [lindex $match 0] [expr {$body_end + 7}] \
                                   [string range $raw_text $body_start $body_end]]
    set at $body_end
  }

  # Timing groups of one pin: {type {related ... tables {kind {axis values}}}}
  proc raw_groups {body} {
    set groups {}
    foreach {match group} [regexp -all -inline {      timing\(\) \{\n(.*?)\n      \}\n} "$body\n"] {
      set type [lindex [regexp -inline {timing_type : (\w+);} $group] 1]
      set sense [lindex [regexp -inline {timing_sense : (\w+);} $group] 1]
      set related [lindex [regexp -inline {related_pin : "([^"]+)";} $group] 1]
      set tables {}
      foreach {match kind table} [regexp -all -inline {(\w+?)\(\w+?\) \{\n(.*?)\n        \}} $group] {
        set axis {}
        regexp {index_1\("([^"]+)"\)} $table -> axis
        regexp {values\("([^"]+)"\)} $table -> values
        dict set tables $kind [list [lmap v [split $axis ,] {string trim $v}] \
                                 [lmap v [split $values ,] {string trim $v}] $match]
      }
      lappend groups [dict create type $type sense $sense related $related tables $tables text $group]
    }
    return $groups
  }

  # ---------------------------------------------------------------------------
  # Ports
  # ---------------------------------------------------------------------------

  set clock_port  [get_ports clk]
  set data_inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ne "clk"} {
      lappend data_inputs $port
    }
  }
  set outputs [all_outputs]
  set period  [get_property [get_clocks clk] period]
  foreach port [concat $clock_port $data_inputs $outputs] {
    if {![dict exists $raw_pins [get_full_name $port]]} {
      error "no pin [get_full_name $port] in the written model"
    }
  }

  # The model takes no path from an input to an output
  dict for {pin_name entry} $raw_pins {
    foreach group [raw_groups [lindex $entry 2]] {
      if {[dict get $group related] ni {"" clk}} {
        error "combinational arc [dict get $group related] -> $pin_name, which the model does not carry"
      }
    }
  }

  # Output drivers, whose stage gives the derate of the load tables
  set drivers [dict create]
  foreach port $outputs {
    set net [get_nets [get_full_name $port]]
    set driver ""
    foreach pin [get_pins -of_objects $net] {
      if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "output"} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      error "no driver of output [get_full_name $port]"
    }
    set cell [get_cells -of_objects $driver]
    set driver_inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {![get_property [get_lib_cells -of_objects $cell] is_buffer] || [llength $driver_inputs] != 1} {
      error "output [get_full_name $port] is driven by [get_property $cell ref_name], not a buffer"
    }
    dict set drivers [get_full_name $port] [list $driver [lindex $driver_inputs 0]]
  }

  # A partition pin on a port net would need the partition's own budget
  foreach port $data_inputs {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]]] {
      if {[get_property $pin is_hierarchical] && [string match u_way* [get_full_name $pin]]} {
        error "input [get_full_name $port] reaches partition pin [get_full_name $pin] directly"
      }
    }
  }

  # ---------------------------------------------------------------------------
  # Derated figures at every clock and data edge
  # ---------------------------------------------------------------------------

  # The slew axis of the kit's cell tables (ps). Every figure is tabled
  # against the edge at clk, and setup and hold against the data pin's edge
  # too, up to the slew limit.
  set slew_axis {5 10 20 40 80 160 320}

  set_input_delay  0 -clock clk $data_inputs
  set_output_delay 0 -clock clk $outputs

  # Entries with a timed path, found once
  set_input_transition [lindex $slew_axis 0] [concat $clock_port $data_inputs]
  set input_entries  {}
  set output_entries {}
  foreach port $data_inputs {
    foreach side {max min} {
      foreach edge {rise fall} {
        if {[port_slack $port $side $edge] ne ""} {
          lappend input_entries [list $port [get_full_name $port] $side $edge]
        }
      }
    }
  }
  foreach port $outputs {
    foreach side {max min} {
      foreach edge {rise fall} {
        if {[port_slack $port $side $edge] ne ""} {
          lappend output_entries [list $port [get_full_name $port] $side $edge]
        }
      }
    }
  }

  # Setup and hold requirements {port side edge} -> rows by clock edge of
  # values by data edge, clock-to-output {port side edge} -> values by
  # clock edge, and latency {edge early|late} -> values by clock edge
  set checks  [dict create]
  set outputs_delay [dict create]
  set latency [dict create]
  foreach clock_slew $slew_axis {
    set_input_transition $clock_slew $clock_port
    set rows [dict create]
    foreach data_slew $slew_axis {
      set_input_transition $data_slew $data_inputs
      foreach entry $input_entries {
        lassign $entry port port_name side edge
        set slack [get_property $port slack_${side}_$edge]
        dict lappend rows [list $port_name $side $edge] \
          [expr {$side eq "max" ? $period - $slack : -$slack}]
      }
    }
    dict for {key row} $rows {
      dict lappend checks $key $row
    }
    foreach entry $output_entries {
      lassign $entry port port_name side edge
      set slack [get_property $port slack_${side}_$edge]
      dict lappend outputs_delay [list $port_name $side $edge] \
        [expr {$side eq "max" ? $period - $slack : $slack}]
    }
    dict for {edge figures} [clock_latency] {
      dict lappend latency [list $edge early] [lindex $figures 0]
      dict lappend latency [list $edge late]  [lindex $figures 1]
    }
  }

  # Output driver stages, derated
  set stages [dict create]
  dict for {port_name pins} $drivers {
    lassign $pins driver driver_input
    foreach side {max min} {
      foreach edge {rise fall} {
        dict set stages $port_name $side $edge derated \
          [expr {[get_property $driver arrival_${side}_$edge] - [get_property $driver_input arrival_${side}_$edge]}]
      }
    }
  }

  # ---------------------------------------------------------------------------
  # Slew limits
  # ---------------------------------------------------------------------------

  # Every port is now at the top of the axis. An input may bring the
  # tightest limit among its net's pins, less the wire's slew
  # degradation to that pin. An output is held to its driver's limit. The
  # kit's default_max_transition, the project's slew limit, stands for an
  # input that reaches no cell.
  set slew_limit 320.0
  set top_slew   [lindex $slew_axis end]
  set max_transition [dict create]
  foreach port [concat $clock_port $data_inputs] {
    set limit $slew_limit
    set net [get_nets -quiet [get_full_name $port]]
    if {$net ne ""} {
      dict for {pin figures} [net_slew_limits $net] {
        if {[dict exists $figures limit] && [dict exists $figures slew]} {
          set limit [expr {min($limit, [dict get $figures limit] - ([dict get $figures slew] - $top_slew))}]
        }
      }
    }
    dict set max_transition [get_full_name $port] [expr {floor($limit * 10) / 10}]
  }
  dict for {port_name pins} $drivers {
    set driver_name [get_full_name [lindex $pins 0]]
    set limits [net_slew_limits [get_nets $port_name]]
    if {![dict exists $limits $driver_name limit]} {
      error "no slew limit at $driver_name, the driver of $port_name"
    }
    dict set max_transition $port_name [format %.1f [dict get $limits $driver_name limit]]
  }

  # ---------------------------------------------------------------------------
  # Nominal figures, against the written model
  # ---------------------------------------------------------------------------

  set_timing_derate -early -cell_delay -net_delay 1.0
  set_timing_derate -late  -cell_delay -net_delay 1.0
  foreach cells [list [get_lib_cells */fakeram7_256x32] [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]] {
    foreach kind {-cell_delay -cell_check} {
      set_timing_derate -early $kind 1.0 $cells
      set_timing_derate -late  $kind 1.0 $cells
    }
  }
  set_input_transition 0 [concat $clock_port $data_inputs]

  set mismatches {}
  proc compare_nominal {what nominal written} {
    upvar mismatches mismatches
    if {$written eq "" || abs($nominal - $written) > 0.5} {
      lappend mismatches [format "%s %.2f ps, written %s" $what $nominal $written]
    }
  }

  set check_types {max setup_rising min hold_rising}
  set written_checks 0
  dict for {pin_name entry} $raw_pins {
    foreach group [raw_groups [lindex $entry 2]] {
      if {[dict get $group type] in {setup_rising hold_rising}} {
        incr written_checks [dict size [dict get $group tables]]
      }
    }
  }
  foreach entry $input_entries {
    lassign $entry port port_name side edge
    set slack [get_property $port slack_${side}_$edge]
    set nominal [expr {$side eq "max" ? $period - $slack : -$slack}]
    set written ""
    foreach group [raw_groups [lindex [dict get $raw_pins $port_name] 2]] {
      if {[dict get $group type] eq [dict get $check_types $side] && \
          [dict exists $group tables ${edge}_constraint]} {
        set written [lindex [dict get $group tables ${edge}_constraint] 1 0]
      }
    }
    compare_nominal "$port_name $side $edge" $nominal $written
  }
  if {$written_checks != [llength $input_entries]} {
    lappend mismatches "$written_checks checks written, [llength $input_entries] timed"
  }

  set output_load [dict create]
  foreach entry $output_entries {
    lassign $entry port port_name side edge
    set body [lindex [dict get $raw_pins $port_name] 2]
    regexp {capacitance : ([0-9.]+);} $body -> load
    dict set output_load $port_name $load
    if {$side eq "max"} {
      set slack [get_property $port slack_max_$edge]
      set groups [lsearch -all -inline -index 1 [lmap group [raw_groups $body] {list $group [dict get $group type]}] rising_edge]
      set written ""
      if {[llength $groups] == 1} {
        lassign [dict get [lindex $groups 0 0] tables cell_$edge] axis values
        set written [table_at $axis $values $load]
      }
      compare_nominal "$port_name clock-to-output $edge" [expr {$period - $slack}] $written
    }
  }
  dict for {port_name pins} $drivers {
    lassign $pins driver driver_input
    foreach side {max min} {
      foreach edge {rise fall} {
        dict set stages $port_name $side $edge nominal \
          [expr {[get_property $driver arrival_${side}_$edge] - [get_property $driver_input arrival_${side}_$edge]}]
      }
    }
  }

  set nominal_latency [clock_latency]
  set clock_groups [raw_groups [lindex [dict get $raw_pins clk] 2]]
  foreach {type column} {min_clock_tree_path 0 max_clock_tree_path 1} {
    set found [lsearch -all -inline -index 1 [lmap group $clock_groups {list $group [dict get $group type] [dict get $group sense]}] $type]
    if {[llength $found] != 1 || [lindex $found 0 2] ne "positive_unate"} {
      error "the written model has no single positive $type at clk"
    }
    foreach edge {rise fall} {
      compare_nominal "clk $type $edge" [lindex [dict get $nominal_latency $edge] $column] \
        [lindex [dict get [lindex $found 0 0] tables cell_$edge] 1 0]
    }
  }
  if {[llength $mismatches] > 0} {
    error "[llength $mismatches] nominal figures differ from write_timing_model's: [lrange $mismatches 0 4]"
  }

  # ---------------------------------------------------------------------------
  # Models
  # ---------------------------------------------------------------------------

  # The late model carries the latest clock-to-output and the early model
  # the earliest, since OpenSTA takes one such arc between two pins. The
  # chip reads the early one with read_liberty -min. The load tables keep
  # the written shape, derated as the driver stage is.

  set templates "  lu_table_template(model_check) \{
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1(\"[number_list $slew_axis]\");
    index_2(\"[number_list $slew_axis]\");
  \}
  lu_table_template(model_clock) \{
    variable_1 : input_net_transition;
    index_1(\"[number_list $slew_axis]\");
  \}
  lu_table_template(model_delay) \{
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1(\"[number_list $slew_axis]\");
    index_2(\"1.4400, 2.8800, 5.7600, 11.5200, 23.0400, 46.0800, 92.1600\");
  \}
"

  # The written area has no semicolon
  set raw_length [string length $raw_text]
  set header_end [string first "  cell (\"btb_top\") \{" $raw_text]
  set first_type [string first "\n  type (" $raw_text]
  if {$header_end < 0 || $first_type < 0 || $first_type > $header_end} {
    error "no library header in the written model"
  }
  regsub {(\n    area : [0-9.]+) ?\n} $raw_text "\\1;\n" raw_text

  foreach view {late early} {
    set side  [expr {$view eq "late" ? "max" : "min"}]
    set name  [expr {$view eq "late" ? $model_name : "${model_name}_early"}]
    set text  [string range $raw_text 0 $first_type]
    append text $templates [string range $raw_text [expr {$first_type + 1}] end]
    regsub {^library \([^)]+\)} $text "library ($name)" text

    # Pins from the last, so that earlier offsets hold
    set starts [lmap pin_name [dict keys $raw_pins] {list [lindex [dict get $raw_pins $pin_name] 0] $pin_name}]
    set shift [expr {[string length $text] - $raw_length}]
    foreach pin_name [lmap entry [lsort -integer -decreasing -index 0 $starts] {lindex $entry 1}] {
      lassign [dict get $raw_pins $pin_name] start end body
      if {![dict exists $max_transition $pin_name]} {
        error "no slew limit for pin $pin_name"
      }
      set lines {}
      foreach line [split $body \n] {
        if {[string match "      timing() \{" $line]} {
          break
        }
        if {$line eq ""} {
          continue
        }
        lappend lines $line
        if {[regexp {^      direction : \w+;$} $line]} {
          lappend lines "      max_transition : [dict get $max_transition $pin_name];"
        }
      }
      if {[llength [lsearch -all -regexp $lines {^      (max_transition|capacitance) : }]] != 2} {
        error "pin $pin_name of the written model has no direction or capacitance"
      }
      set block "    pin(\"$pin_name\") \{\n[join $lines \n]\n"

      if {$pin_name eq "clk"} {
        foreach {type column} {min_clock_tree_path early max_clock_tree_path late} {
          append block "      timing() \{\n        timing_sense : positive_unate;\n        timing_type : $type;\n"
          foreach edge {rise fall} {
            append block [liberty_table cell_$edge model_clock [list $slew_axis] \
                            [list [dict get $latency [list $edge $column]]]]
          }
          append block "      \}\n"
        }
      }

      foreach {check type} {max setup_rising min hold_rising} {
        set tables ""
        foreach edge {rise fall} {
          if {[dict exists $checks [list $pin_name $check $edge]]} {
            append tables [liberty_table ${edge}_constraint model_check [list $slew_axis $slew_axis] \
                             [dict get $checks [list $pin_name $check $edge]]]
          }
        }
        if {$tables ne ""} {
          append block "      timing() \{\n        related_pin : \"clk\";\n        timing_type : $type;\n$tables      \}\n"
        }
      }

      set groups [raw_groups $body]
      set edge_groups [lsearch -all -inline -index 1 [lmap group $groups {list $group [dict get $group type]}] rising_edge]
      if {[llength $edge_groups] > 0} {
        set group [lindex $edge_groups 0 0]
        set load  [dict get $output_load $pin_name]
        append block "      timing() \{\n        related_pin : \"clk\";\n        timing_type : rising_edge;\n"
        foreach edge {rise fall} {
          lassign [dict get $group tables cell_$edge] axis values
          set derated [dict get $stages $pin_name $side $edge derated]
          set nominal [dict get $stages $pin_name $side $edge nominal]
          set scale   [expr {$derated / $nominal}]
          if {$scale < 0.8 || $scale > 1.25} {
            error "driver stage of $pin_name derated by [format %.3f $scale]"
          }
          set at_load [table_at $axis $values $load]
          set rows {}
          foreach delay [dict get $outputs_delay [list $pin_name $side $edge]] {
            lappend rows [lmap value $values {expr {$delay + $scale * ($value - $at_load)}}]
          }
          append block [liberty_table cell_$edge model_delay [list $slew_axis $axis] $rows]
          append block "        [string trim [lindex [dict get $group tables ${edge}_transition] 2]]\n"
        }
        append block "      \}\n"
      }
      append block "    \}\n"

      set text "[string range $text 0 [expr {$start + $shift}]]$block[string range $text [expr {$end + $shift}] end]"
    }

    foreach pin_name [dict keys $raw_pins] {
      if {[string first "    pin(\"$pin_name\") \{\n      direction : " $text] < 0} {
        error "pin $pin_name is missing from $name.lib"
      }
    }
    set handle [open $out_dir/$name.lib w]
    puts -nonewline $handle $text
    close $handle
  }

} message]

if {$status} {
  fail "could not run: $message"
}

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

foreach edge {rise fall} {
  puts [format "Handoff model %s clock tree %s: %.1f to %.1f ps at a %s ps clock edge" $model_name $edge \
          [lindex [dict get $latency [list $edge early]] 0] [lindex [dict get $latency [list $edge late]] 0] \
          [lindex $slew_axis 0]]
}
puts "Handoff model $model_name: [llength $input_entries] setup and hold tables on [llength $data_inputs] inputs,\
[llength $output_entries] clock-to-output tables on [llength $outputs] outputs"
set limits [lsort -real -unique [dict values $max_transition]]
puts "Handoff model $model_name: max_transition [lindex $limits 0] to [lindex $limits end] ps"
set memory 0
if {![catch {open /proc/self/status} handle]} {
  regexp {VmHWM:\s+([0-9]+) kB} [read $handle] -> memory
  close $handle
}
puts [format "Handoff model %s: %s.lib and %s_early.lib in %.0f s, peak memory %.2f GB" $model_name $model_name \
        $model_name [expr {([clock milliseconds] - $started) / 1000.0}] [expr {$memory / 1048576.0}]]
puts "model $model_name: pass"
