# =============================================================================
# idle_power.tcl : standard-cell power of full-load and idle windows
# =============================================================================

set script_dir [file dirname [file normalize [info script]]]
set idle_limit 15.0
set failures   0

proc verdict {name ok figure} {
  global failures
  puts [format "%s  %-34s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $figure]
  if {!$ok} {
    incr failures
  }
}

if {[catch {source $script_dir/flat_design.tcl} message]} {
  verdict power/idle 0 "could not run: $message"
  exit 1
}

# Internal, switching and leakage power of the standard cells of each level,
# in W. The arrays are left out, as their power is budgeted apart.
proc cell_power {} {
  set scene  [sta::cmd_scene]
  set totals [dict create]
  foreach level {all top u_way0 u_way1 u_way2 u_way3} {
    foreach key {internal switching leakage} {
      dict set totals "$level $key" 0.0
    }
  }
  foreach inst [sta::network_leaf_instances] {
    set cell [$inst liberty_cell]
    if {$cell eq "NULL" || [string match fakeram* [$cell name]]} {
      continue
    }
    set level [expr {[regexp {^(u_way[0-9])/} [get_full_name $inst] -> copy] ? $copy : "top"}]
    lassign [sta::instance_power $inst $scene] internal switching leakage
    foreach key {internal switching leakage} value [list $internal $switching $leakage] {
      dict set totals "$level $key" [expr {[dict get $totals "$level $key"] + $value}]
      dict set totals "all $key" [expr {[dict get $totals "all $key"] + $value}]
    }
  }
  return $totals
}

set status [catch {

  set windows [dict create]
  foreach window {full idle} {
    set activity_file $::env(CHECK_[string toupper $window]_ACTIVITY)
    if {![file readable $activity_file] || [file size $activity_file] == 0} {
      error "no activity for the $window window in $activity_file"
    }
    source $activity_file
    report_activity_annotation
    report_power -digits 4 > [file rootname $activity_file].power.rpt

    set totals [cell_power]
    set total  [expr {[dict get $totals "all internal"] + [dict get $totals "all switching"] + [dict get $totals "all leakage"]}]
    dict set windows $window $total
    puts [format "%-5s %-8s %11s %11s %11s %11s" window level "internal" "switching" "leakage" "total (mW)"]
    foreach level {all top u_way0 u_way1 u_way2 u_way3} {
      set parts [lmap key {internal switching leakage} { expr {1e3 * [dict get $totals "$level $key"]} }]
      puts [format "%-5s %-8s %11.4f %11.4f %11.4f %11.4f" $window $level {*}$parts [tcl::mathop::+ {*}$parts]]
    }
  }

  # ---------------------------------------------------------------------------
  # Idle against full load
  # ---------------------------------------------------------------------------

  set full  [dict get $windows full]
  set idle  [dict get $windows idle]
  if {$full <= 0.0} {
    error "no power in the full-load window"
  }
  set share [expr {100.0 * $idle / $full}]
  verdict power/idle_share [expr {$share <= $idle_limit}] \
    [format "idle %.4f mW, full load %.4f mW, %.1f%% of full load, limit %.0f%%" \
       [expr {1e3 * $idle}] [expr {1e3 * $full}] $share $idle_limit]

} message]

if {$status} {
  verdict power/idle 0 "could not run: $message"
}
if {$failures > 0} {
  puts "idle power: $failures failures"
  exit 1
}
puts "idle power: pass"
