# =============================================================================
# handoff_timing.tcl : hand-off SDC, timing and power of one mode
# =============================================================================

# One session for each level, mode and corner, with that corner's
# libraries alone, as the views are written

set level    $::env(HANDOFF_LEVEL)
set mode     $::env(HANDOFF_MODE)
set corner   $::env(HANDOFF_CORNER)
set out_dir  $::env(HANDOFF_DIR)
set lib_dir  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach flavour {R L SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_2\[12\]*.lib*] {
      read_liberty $lib
    }
  }
}
foreach array {fakeram_256x64 fakeram_256x128 fakeram7_256x32} {
  read_liberty $lib_dir/$array.lib
}
if {$level eq "btb_top"} {
  read_liberty $::env(HANDOFF_WAY_VIEWS)/btb_way_[string tolower $corner].lib
}

read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# -----------------------------------------------------------------------------
# Constraints as read
# -----------------------------------------------------------------------------

write_sdc -no_timestamp $out_dir/${level}_${mode}.sdc

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------

set report $out_dir/${level}_timing_${mode}_[string tolower $corner].rpt
sta::redirect_file_begin $report
puts "$level, mode $mode, corner $corner"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay min -group_path_count 20 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# Vectorless, at the SDC's period; sign-off's figure comes from the
# workload run
# Worst setup and hold slack at each port bus, inputs from the port and
# outputs to it, for the integration notes. A bus with no timed path is
# listed as untimed, never as met.
set ports_report $out_dir/${level}_ports_${mode}_[string tolower $corner].rpt
set buses {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name eq "clk"} {
    continue
  }
  regsub {\[[0-9]+\]$} $name {} bus
  set direction [get_property $port direction]
  foreach side {max min} {
    if {$direction eq "input"} {
      set path [lindex [find_timing_paths -from $port -path_delay $side] 0]
    } else {
      set path [lindex [find_timing_paths -to $port -path_delay $side] 0]
    }
    if {$path eq ""} {
      continue
    }
    set slack [get_property $path slack]
    if {![dict exists $buses $bus $side] || $slack < [dict get $buses $bus $side]} {
      dict set buses $bus $side $slack
    }
  }
  dict set buses $bus direction $direction
}
set file [open $ports_report w]
puts $file "$level, mode $mode, corner $corner: worst slack at each port bus (ps)"
puts $file [format "%-28s %-6s %10s %10s" Bus Dir Setup Hold]
foreach bus [lsort [dict keys $buses]] {
  set row {}
  foreach side {max min} {
    lappend row [expr {[dict exists $buses $bus $side] ? [format %+.1f [dict get $buses $bus $side]] : "untimed"}]
  }
  puts $file [format "%-28s %-6s %10s %10s" $bus [dict get $buses $bus direction] {*}$row]
}
close $file

if {$mode eq "func"} {
  sta::redirect_file_begin $out_dir/${level}_power_[string tolower $corner].rpt
  report_power
  sta::redirect_file_end
}
puts "Handoff $level $mode $corner: [format %.1f [worst_slack -max]] ps setup, [format %.1f [worst_slack -min]] ps hold"
