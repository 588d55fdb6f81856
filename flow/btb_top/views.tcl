# =============================================================================
# views.tcl : btb_way abstract and timing view for one corner
# =============================================================================

set corner       $::env(CORNER)
set flow_dir     [file dirname [file normalize [info script]]]
set project_root [file dirname [file dirname $flow_dir]]
set views_dir    $project_root/build/btb_top/views
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set view         $views_dir/btb_way_[string tolower $corner].lib

set_thread_count 4
source $platform_dir/liberty_suppressions.tcl

foreach flavour {R L SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_2*.lib*] {
      read_liberty $lib
    }
  }
}
foreach array {fakeram_256x64 fakeram_256x128} {
  read_liberty $lib_dir/$array.lib
}

read_db $::env(WAY_DB)
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/btb_way.lef
  puts "View btb_way.lef from [file tail $::env(WAY_DB)]"
}

# -----------------------------------------------------------------------------
# Timing view
# -----------------------------------------------------------------------------

set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced] && ![$inst isFixed]} {
    set placed 1
    break
  }
}

# An unplaced partition has no delays worth a view, and a view left from
# an older database would be wrong
if {!$placed} {
  file delete $view
  puts "View [file tail $view] not written: [file tail $::env(WAY_DB)] is not placed"
  return
}

# The partition's own constraints set a driving cell on every input, which
# write_timing_model counts into every arc, the clock's too. The view gets
# the clock and derates alone. Uncertainty is left to the top.
create_clock -name clk -period 1111 [get_ports clk]
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Before its tree is built, the partition's root gate drives its registers,
# arrays and valid-bit gates directly, and write_timing_model still writes
# the delay of that net (several ns) as the clock tree path. Such a view is
# timed with ideal clocks, and the clock tree path is left out of it.
set clock_fanout 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    set clock_fanout [expr {max($clock_fanout, [llength [$net getITerms]])}]
  }
}
set tree_built [expr {$clock_fanout <= 64}]
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

write_timing_model -library_name btb_way_[string tolower $corner] -cell_name btb_way $view

# Drop the clock tree path groups
if {!$tree_built} {
  set file  [open $view]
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

  set file [open $view w]
  puts -nonewline $file [join $kept "\n"]
  close $file
}

set clocks [expr {$tree_built ? "propagated" : "ideal"}]
puts "View [file tail $view] from [file tail $::env(WAY_DB)] at $corner, $clocks clocks"
