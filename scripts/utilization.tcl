# =============================================================================
# utilization.tcl : partition standard-cell utilization of the free core
# =============================================================================

# The outline is sized for 47% on the final revision, met within 1 point.
# Its synthesized change adds 16.6 um2 to the base's 1,798.9 um2 (0.92%),
# so the base passes when its figure grown by that share stays within 48%.
# A database of the final revision (CHECK_REVISION=final) holds its own
# cells already, so its figure is held to the limit as it is.
set final_limit  48.0
set final_growth 1.0092
set failures     0
set revision     [expr {[info exists ::env(CHECK_REVISION)] ? $::env(CHECK_REVISION) : "base"}]

proc verdict {name ok figure} {
  global failures
  puts [format "%s  %-34s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $figure]
  if {!$ok} {
    incr failures
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

if {$revision ni {base final}} {
  verdict utilization 0 "could not run: CHECK_REVISION is base or final, not $revision"
  exit 1
}

if {[catch {read_db $::env(CHECK_DB)} message]} {
  verdict utilization 0 "could not run: $message"
  exit 1
}

set status [catch {

  # ---------------------------------------------------------------------------
  # Areas by kind
  # ---------------------------------------------------------------------------

  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set area  [dict create logic 0.0 taps 0.0 fill 0.0 decap 0.0 arrays 0.0]
  set count [dict create logic 0 taps 0 fill 0 decap 0 arrays 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
      set box  [$inst getBBox]
      set kind arrays
      set size [expr {[microns [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]] * \
                      [microns [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]]}]
    } else {
      switch -glob -- $name {
        TAPCELL* { set kind taps }
        FILLER*  { set kind fill }
        DECAP*   { set kind decap }
        default  { set kind logic }
      }
      set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    dict set area  $kind [expr {[dict get $area $kind] + $size}]
    dict incr count $kind
  }

  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set free_area [expr {$core_area - [dict get $area arrays]}]
  if {[dict get $count logic] == 0 || $free_area <= 0.0} {
    error "no standard cells or no free core in [file tail $::env(CHECK_DB)]"
  }

  puts [format "%-24s %10.1f um2" "core" $core_area]
  foreach kind {arrays logic taps decap fill} {
    puts [format "%-24s %10.1f um2 %8d cells" $kind [dict get $area $kind] [dict get $count $kind]]
  }

  # ---------------------------------------------------------------------------
  # Figures
  # ---------------------------------------------------------------------------

  set logic       [dict get $area logic]
  set with_taps   [expr {$logic + [dict get $area taps]}]
  set with_all    [expr {$with_taps + [dict get $area decap] + [dict get $area fill]}]
  set measured    [expr {100.0 * $logic / $free_area}]
  puts [format "%-24s %10.2f %%" "with taps" [expr {100.0 * $with_taps / $free_area}]]
  puts [format "%-24s %10.2f %%" "with taps, decap, fill" [expr {100.0 * $with_all / $free_area}]]
  if {$revision eq "final"} {
    verdict utilization [expr {$measured <= $final_limit}] \
      [format "%.2f%% of %.1f um2 free core with the final revision's own cells, target 47%%, limit %.0f%%" \
         $measured $free_area $final_limit]
  } else {
    set final [expr {$measured * $final_growth}]
    verdict utilization [expr {$final <= $final_limit}] \
      [format "%.2f%% of %.1f um2 free core, %.3f%% with the final revision's cells, target 47%%, limit %.0f%%" \
         $measured $free_area $final $final_limit]
  }

} message]

if {$status} {
  verdict utilization 0 "could not run: $message"
}
if {$failures > 0} {
  puts "utilization: $failures failures"
  exit 1
}
puts "utilization: pass"
