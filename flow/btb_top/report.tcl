# =============================================================================
# report.tcl : btb_top timing, loop, cell and strip figures at placement
# =============================================================================

read_sdc $project_root/constraints/btb_top_func.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# -----------------------------------------------------------------------------
# Timing, func mode at SS
# -----------------------------------------------------------------------------

report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1

# -----------------------------------------------------------------------------
# Redirect loop
# -----------------------------------------------------------------------------

# Worst setup slack from each partition's result pins to each partition's
# A-stage lookup pins, through the select and the next-fetch mux, and the
# delay of that path between the two partitions' pins
set ways [lsort -dictionary [lmap cell [get_cells -filter "ref_name == btb_way" *] {get_full_name $cell}]]
set slacks {}
set delays {}
foreach source $ways {
  foreach sink $ways {
    set path [lindex [find_timing_paths -path_delay max \
      -through [get_pins $source/result_*] \
      -to [get_pins [list $sink/lookup_enable $sink/lookup_even_index* $sink/lookup_odd_index*]]] 0]
    set points [get_property $path points]
    foreach point $points {
      if {[string match $source/result_* [get_full_name [get_property $point pin]]]} {
        set launch [get_property $point arrival]
      }
    }
    dict set slacks $source $sink [get_property $path slack]
    dict set delays $source $sink [expr {[get_property [lindex $points end] arrival] - $launch}]
  }
}

foreach {title table} [list "Loop slack (ps)" $slacks "Loop delay between partition pins, derated (ps)" $delays] {
  puts "\n$title"
  puts [format "%-10s %s" "from / to" [join [lmap way $ways {format "%8s" $way}] " "]]
  foreach source $ways {
    puts [format "%-10s %s" $source [join [lmap sink $ways {format "%8.1f" [dict get $table $source $sink]}] " "]]
  }
}
puts ""

report_checks -path_delay max -through [get_pins [lindex $ways 0]/result_*] \
  -to [get_pins [lindex $ways end]/lookup_*_index*] -fields {slew cap fanout} -digits 1

# -----------------------------------------------------------------------------
# Cells and strips
# -----------------------------------------------------------------------------

set way_box  [[$block findInst [lindex $ways 0]] getBBox]
set core     [$block getCoreArea]
set strips [dict create \
  north [list [$core xMin] [$way_box yMax] [$core xMax] [$core yMax]] \
  south [list [$core xMin] [$core yMin] [$core xMax] [$way_box yMin]]]

set counts {}
set areas  {}
set cells  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box    [$inst getBBox]
  set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set x      [expr {([$box xMin] + [$box xMax]) / 2}]
  set y      [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* [$master getName]]} {
    set kind tap
  } elseif {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)} [$master getName]]} {
    set kind register
  } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
    set kind buffer
  } else {
    set kind logic
  }
  dict incr counts $kind
  set place channel
  dict for {name bounds} $strips {
    lassign $bounds x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set place $name
    }
  }
  if {$kind eq "tap"} {
    continue
  }
  dict set areas $place $kind [expr {[dict exists $areas $place $kind] ? [dict get $areas $place $kind] + $area : $area}]
  if {$kind ne "macro"} {
    dict incr cells $place
  }
}

puts "Instances by kind (buffers include inverters)"
dict for {kind count} $counts {
  puts [format "  %-10s %7d" $kind $count]
}

puts [format "\n%-8s %8s %12s %12s %12s %12s" strip cells "cell um2" "macro um2" "free um2" utilization]
dict for {name bounds} $strips {
  lassign $bounds x0 y0 x1 y1
  set strip_area [expr {[microns [expr {$x1 - $x0}]] * [microns [expr {$y1 - $y0}]]}]
  set macro_area [expr {[dict exists $areas $name macro] ? [dict get $areas $name macro] : 0.0}]
  set cell_area  0.0
  foreach kind {register buffer logic} {
    if {[dict exists $areas $name $kind]} {
      set cell_area [expr {$cell_area + [dict get $areas $name $kind]}]
    }
  }
  set free_area [expr {$strip_area - $macro_area}]
  puts [format "%-8s %8d %12.1f %12.1f %12.1f %11.1f%%" $name [dict get $cells $name] \
    $cell_area $macro_area $free_area [expr {100 * $cell_area / $free_area}]]
}
set channel_cells [expr {[dict exists $cells channel] ? [dict get $cells channel] : 0}]
puts [format "Standard cells in channels and side margins: %d" $channel_cells]
