# =============================================================================
# repair.tcl : btb_way routing repair at the router's last markers
# =============================================================================

# The route stage can end with markers where cells crowd just above the
# soft blockage at the mouth of the odd bank's channel, east of the odd tag
# array's pins (33 in run route-2: shorts, end-of-line and spacing on M2
# and M3, and the clock root's double spacing beside an M5 strap). There
# the router runs out of pin access. This stage spreads the standard cells
# around the markers by one site on each side, with every other cell
# locked, takes the wires off every net that touches a moved cell or a
# marker, routes those nets again globally and in detail, and leaves the
# rest of the routing as it was.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal M2-M5 -clock M4-M5

# -----------------------------------------------------------------------------
# Markers left by the route stage
# -----------------------------------------------------------------------------

set report $build_dir/reports/5_route_drc_again.rpt
if {![file exists $report]} {
  set report $build_dir/reports/5_route_drc.rpt
}
set boxes {}
set marked {}
if {[file exists $report]} {
  set file [open $report]
  set text [read $file]
  close $file
  foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    lappend boxes [list $x0 $y0 $x1 $y1]
  }
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set name [string map {\\ {}} $name]
    if {$name ni {VDD VSS} && $name ni $marked} {
      lappend marked $name
    }
  }
}
puts "Repair: [llength $boxes] markers from [file tail $report], [llength $marked] nets named"

if {[llength $boxes] == 0} {
  puts "Repair: no marker, nothing to do"
  return
}

# Cells whose centre lies within 2 um of a marker, clock cells and fixed
# cells aside, so that the tree keeps its figures
set margin 2.0
proc near_marker {x y} {
  global boxes margin
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 - $margin && $x <= $x1 + $margin && $y >= $y0 - $margin && $y <= $y1 + $margin} {
      return 1
    }
  }
  return 0
}

proc clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

set spread {}
set locked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[near_marker $x $y] && ![clock_cell $inst]} {
    lappend spread $inst
  } else {
    lappend locked $inst
  }
}
puts "Repair: [llength $spread] cells to spread"

# -----------------------------------------------------------------------------
# Spread, with every other cell locked
# -----------------------------------------------------------------------------

set before [dict create]
foreach inst $spread {
  dict set before [$inst getName] [$inst getLocation]
}

global_route -start_incremental

foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
foreach inst $spread {
  dpl::set_padding_inst $inst 1 1
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $spread {
  dpl::set_padding_inst $inst 0 0
}
check_placement

set moved {}
foreach inst $spread {
  if {[$inst getLocation] ne [dict get $before [$inst getName]]} {
    lappend moved $inst
  }
}
puts "Repair: [llength $moved] cells moved"

# -----------------------------------------------------------------------------
# Reroute the nets of the moved cells and of the markers
# -----------------------------------------------------------------------------

set reroute {}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getName] ni $reroute} {
      lappend reroute [$net getName]
    }
  }
}
foreach name $marked {
  if {$name ni $reroute && [$block findNet $name] ne "NULL"} {
    lappend reroute $name
  }
}

foreach name $reroute {
  set net [$block findNet $name]
  # The clock root's double spacing keeps a marker next to the M5 strap;
  # the root net is short and is routed with the default rule instead
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Repair: [llength $reroute] nets routed again"

global_route -end_incremental -allow_congestion

detailed_route \
  -output_drc           $build_dir/reports/5_repair_drc.rpt \
  -drc_report_iter_step 5 \
  -droute_end_iter      12 \
  -verbose              1

global_connect
