# =============================================================================
# region_pins.tcl : setup and hold at the region arrays' input pins, one corner
# =============================================================================

# A report for the run records, not a check: it judges nothing and passes
# nothing. It times the top's region arrays (u_fetch.g_region[*]) in one
# mode and at one corner and writes, for each group of their input pins,
# the worst setup and hold slack with OpenSTA's endpoint lines.
#
# REGION_LEVEL=top   the top's netlist with the partition's timing views,
#                    as the top's sign-off times it (REGION_TOP_NETLIST,
#                    REGION_TOP_SPEF, REGION_WAY_VIEWS)
# REGION_LEVEL=flat  both levels linked flat, as the project's flat check
#                    times them (flat_design.tcl and its CHECK_* variables)
# CHECK_SDC          the mode's constraints
# REGION_CHECK_DERATE, when set, replaces the region arrays' -cell_check
#                    derate of the constraints (1.0 gives the constraints
#                    without it)
#
# Any error ends the session with an ERROR line and exit code 1, so a
# report with a missing section can't be mistaken for a complete one.

set script_dir [file dirname [file normalize [info script]]]
set level      $::env(REGION_LEVEL)
set corner     $::env(CHECK_CORNER)
set mode       $::env(CHECK_MODE)
set lib_dir    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

proc top_design {} {
  global corner lib_dir
  foreach flavour {R L SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_2\[12\]*.lib*]
      if {[llength $found] != 1} {
        error "no single $group ${flavour}VT library at corner $corner"
      }
      read_liberty [lindex $found 0]
    }
  }
  read_liberty $lib_dir/fakeram7_256x32.lib
  read_liberty $::env(REGION_WAY_VIEWS)/btb_way_[string tolower $corner].lib
  read_verilog $::env(REGION_TOP_NETLIST)
  link_design btb_top
  read_spef $::env(REGION_TOP_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
}

# Worst slack in ps over the pins, or an error when no path reaches them
proc worst_slack_at {pins delay} {
  set paths [find_timing_paths -path_delay $delay -to $pins -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "no $delay path to [get_full_name [lindex $pins 0]] and the rest"
  }
  set slack [get_property [lindex $paths 0] slack]
  if {abs($slack) > 1e9} {
    error "no $delay path timed to [get_full_name [lindex $pins 0]] and the rest"
  }
  return $slack
}

set status [catch {
  if {$level eq "top"} {
    top_design
  } elseif {$level eq "flat"} {
    source $script_dir/flat_design.tcl
  } else {
    error "REGION_LEVEL is top or flat, not $level"
  }

  set arrays [get_cells -hierarchical -filter "ref_name == fakeram7_256x32" *]
  if {[llength $arrays] != 2} {
    error "[llength $arrays] region arrays found, 2 expected"
  }
  set derate "as constrained"
  if {[info exists ::env(REGION_CHECK_DERATE)] && $::env(REGION_CHECK_DERATE) ne ""} {
    set derate $::env(REGION_CHECK_DERATE)
    set cells [get_lib_cells */fakeram7_256x32]
    set_timing_derate -early -cell_check $derate $cells
    set_timing_derate -late  -cell_check $derate $cells
  }
  puts [format "Region pins: level %s, mode %s, corner %s, check derate %s" $level $mode $corner $derate]

  foreach pin_group {addr_in wd_in ce_in we_in} {
    set pins {}
    foreach array $arrays {
      lappend pins {*}[get_pins -of_objects $array -filter "lib_pin_name =~ ${pin_group}*"]
    }
    if {[llength $pins] == 0} {
      error "no $pin_group pin on the region arrays"
    }
    foreach {check delay} {setup max hold min} {
      set worst [worst_slack_at $pins $delay]
      puts [format "Region %-7s %-5s %+8.1f ps over %d pins" $pin_group $check $worst [llength $pins]]
      sta::redirect_string_begin
      report_checks -path_delay $delay -to $pins -group_path_count 3 -endpoint_path_count 1 \
        -format end -digits 1
      puts [sta::redirect_string_end]
    }
  }
  # The worst hold path into the arrays in full
  set all_pins [get_pins -of_objects $arrays -filter "direction == input && lib_pin_name != clk"]
  report_checks -path_delay min -to $all_pins -fields {slew cap} -digits 1
  report_checks -path_delay max -to $all_pins -fields {slew cap} -digits 1
} message]

if {$status} {
  puts "ERROR region pins, $level, $mode, $corner: $message"
  exit 1
}
puts "Region pins: done"
