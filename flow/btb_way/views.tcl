# =============================================================================
# views.tcl : btb_way abstract and timing view at one corner
# =============================================================================

set stage_start  [clock milliseconds]
set corner       $::env(VIEW_CORNER)
set source       $::env(VIEW_SOURCE)
set build_dir    $::env(BUILD_DIR)
set flow_dir     [file dirname [file normalize [info script]]]
set project_root [file dirname [file dirname $flow_dir]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set views_dir    $build_dir/views
set view_name    btb_way_[string tolower $corner]

set_thread_count 4
file mkdir $views_dir

# -----------------------------------------------------------------------------
# Libraries of this corner alone
# -----------------------------------------------------------------------------

# With several corners loaded, write_timing_model gives every view the slow
# clock-to-output. Dated globs skip the 2025 FF copy of the SIMPLE library
# that the platform does not use.
source $platform_dir/liberty_suppressions.tcl
foreach flavour {R L SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_2\[12\]*.lib*] {
      read_liberty $lib
    }
  }
}
foreach array {fakeram_256x64 fakeram_256x128} {
  read_liberty $lib_dir/$array.lib
}

read_db $build_dir/$source.odb

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/btb_way.lef
  puts "View btb_way.lef from $source.odb"
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# A routed database is extracted with the kit's one set of rules. The
# placed database that continuous integration writes views from has
# estimates only, and its clock is still ideal.
set routed [expr {[string match 6_* $source] || [string match 5_route* $source]}]
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$view_name.spef
  read_spef $build_dir/$view_name.spef
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Timing view
# -----------------------------------------------------------------------------

set ::clock_tree_built $routed
read_sdc $project_root/constraints/btb_way_views.sdc

# Input transition budget
#
# write_timing_model gives each input scalar setup and hold constraints,
# taken at the transition in force when it runs. The slow view takes its
# setup at the budget that the top must meet at every data input, so that
# setup holds for any edge up to it. Its hold is taken at ideal edges, as
# in the typical and fast views, because a slow edge lowers the hold
# constraint by up to about 48 ps and would pass a short top path that
# misses hold at a sharp edge. The slow session therefore writes the model
# twice and takes each input's hold groups from the sharp model. Every view
# carries the budget as the inputs' max_transition, which the top's repair
# then meets.
set input_budget 150
set data_inputs  [lsearch -all -inline -not -exact [get_ports -filter "direction == input"] [get_ports clk]]
if {$corner eq "SS"} {
  set sharp_file $build_dir/${view_name}_sharp.lib
  write_timing_model -library_name $view_name -cell_name btb_way $sharp_file
  set_input_transition $input_budget $data_inputs
}

# The view is written to the views folder only once every check has passed
set model_file $build_dir/${view_name}_model.lib
write_timing_model -library_name $view_name -cell_name btb_way $model_file
set file  [open $model_file]
set text  [read $file]
close $file
file delete $model_file

# Hold groups at ideal edges in the slow view
if {$corner eq "SS"} {
  set file  [open $sharp_file]
  set sharp [read $file]
  close $file
  file delete $sharp_file

  # Position of the brace that closes the group opened at or after start
  proc group_end {text start} {
    set open  [string first "\{" $text $start]
    set depth 0
    set last  [string length $text]
    for {set at $open} {$at < $last} {incr at} {
      switch -- [string index $text $at] {
        "\{" { incr depth }
        "\}" { if {[incr depth -1] == 0} { return $at } }
      }
    }
    error "unbalanced braces after offset $start"
  }

  # Hold groups of one input pin, as {key first last} with the values left
  # out of the key
  proc hold_groups {text name} {
    set head  "pin(\"$name\") \{\n      direction : input;\n"
    set start [string first $head $text]
    if {$start < 0} {
      error "no input pin $name in the timing model"
    }
    set end    [group_end $text $start]
    set groups {}
    set at     $start
    while {[set at [string first "timing() \{" $text $at]] >= 0 && $at < $end} {
      set close [group_end $text $at]
      set group [string range $text $at $close]
      if {[regexp {timing_type : hold_} $group]} {
        lappend groups [list [regsub -all {values\("[^"]*"\)} $group {}] $at $close]
      }
      set at [expr {$close + 1}]
    }
    return $groups
  }

  set replaced  0
  set unchecked {}
  set largest   0.0
  set largest_at ""
  foreach port $data_inputs {
    set name          [get_full_name $port]
    set budget_groups [hold_groups $text $name]
    set sharp_groups  [hold_groups $sharp $name]
    if {[lmap group $budget_groups {lindex $group 0}] ne [lmap group $sharp_groups {lindex $group 0}]} {
      error "$view_name.lib: hold groups of $name differ between the sharp and the budget model"
    }
    if {[llength $budget_groups] == 0} {
      lappend unchecked $name
      continue
    }

    # Last group first, so that the earlier offsets stay valid
    foreach budget_group [lreverse $budget_groups] sharp_group [lreverse $sharp_groups] {
      lassign $budget_group key first last
      lassign $sharp_group  key sharp_first sharp_last
      set old [string range $text $first $last]
      set new [string range $sharp $sharp_first $sharp_last]
      set old_values [regexp -all -inline {[-0-9.]+(?=[",])} $old]
      set new_values [regexp -all -inline {[-0-9.]+(?=[",])} $new]
      if {[llength $old_values] == 0 || [llength $old_values] != [llength $new_values]} {
        error "$view_name.lib: hold values of $name cannot be matched"
      }
      foreach before $old_values after $new_values {
        if {abs($after - $before) > abs($largest)} {
          set largest    [expr {$after - $before}]
          set largest_at $name
        }
      }
      set text [string replace $text $first $last $new]
      incr replaced
    }
  }
  if {$replaced == 0} {
    error "$view_name.lib: no hold group found on any input"
  }

  # The two models may differ in their values alone
  set values_pattern {values\("[^"]*"\)}
  if {[regsub -all $values_pattern $sharp {}] ne [regsub -all $values_pattern $text {}]} {
    error "$view_name.lib: the sharp and the budget model differ beyond their values"
  }
  puts [format "View %s.lib: hold at ideal edges, %d groups on %d inputs replaced, largest change %+.2f ps (%s), no hold check on %s" \
    $view_name $replaced [expr {[llength $data_inputs] - [llength $unchecked]}] $largest $largest_at [expr {[llength $unchecked] ? [join $unchecked ", "] : "none"}]]
}

# Budget as max_transition
set limited 0
foreach port $data_inputs {
  set pattern "pin(\"[get_full_name $port]\") \{\n      direction : input;\n"
  set at [string first $pattern $text]
  if {$at < 0} {
    error "no input pin [get_full_name $port] in $view_name.lib"
  }
  set end  [expr {$at + [string length $pattern]}]
  set text "[string range $text 0 [expr {$end - 1}]]      max_transition : $input_budget;\n[string range $text $end end]"
  incr limited
}
set file [open $views_dir/$view_name.lib w]
puts -nonewline $file $text
close $file
puts "View $view_name.lib: max_transition $input_budget ps on $limited inputs"

# Before the tree, the root gate drives every register, array and group
# gate directly, and write_timing_model still writes the delay of that net
# (several ns) as the clock tree path, so those groups are dropped
if {!$routed} {
  set file  [open $views_dir/$view_name.lib]
  set lines [split [read $file] "\n"]
  close $file

  set kept  {}
  set group {}
  set depth 0
  foreach line $lines {
    if {$depth == 0 && [regexp {^\s*timing\(\) \{\s*$} $line]} {
      set group [list $line]
      set depth 1
      continue
    }
    if {$depth > 0} {
      lappend group $line
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {$depth == 0 && ![regexp {_clock_tree_path;} [join $group "\n"]]} {
        lappend kept {*}$group
      }
      continue
    }
    lappend kept $line
  }

  set file [open $views_dir/$view_name.lib w]
  puts -nonewline $file [join $kept "\n"]
  close $file
}

# Mean clock arrival at the registers, arrays left out, for the top's tree
# to align its own registers to. The timing view gives only the earliest
# and latest register, and most registers sit near the earliest.
if {$routed} {
  source /opt/signoff/sdc.tcl
  set times [lmap corners [dict values [dict get [::clock_arrival::latencies {fakeram_256x64 fakeram_256x128}] clk]] {
    lindex [dict values $corners] 0
  }]
  set file [open $views_dir/${view_name}_clock.txt w]
  puts $file [format "mean_register_latency_ps %.1f" [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e12}]]
  puts $file [format "registers %d" [llength $times]]
  close $file
}

set clocks [expr {$routed ? "propagated" : "ideal"}]
set seconds [expr {([clock milliseconds] - $stage_start) / 1000.0}]
puts [format "View %s.lib from %s.odb at %s, %s clocks, %.1f s" $view_name $source $corner $clocks $seconds]
