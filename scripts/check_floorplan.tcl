# =============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# =============================================================================

set level    $::env(CHECK_LEVEL)
set database $::env(CHECK_DB)
set config   $::env(CHECK_CONFIG)

read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [[ord::get_db] getTech]

set failures 0

proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts [format "pass  %-22s %s" $name $detail]
  } else {
    puts [format "FAIL  %-22s %s" $name $detail]
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

if {$level eq "btb_way"} {
  set aspect_target     1.0
  set aspect_tolerance  0.10
  # Placement comes before scan and the clock tree, which add about a fifth
  # of the cell area, so the base reads near 38% here
  set utilization_range {35.0 47.0}
  set top_layer         M5
  set supply_layer      M5
  set north_ports       {clk rst_n clock_enable lookup_* result_*}
  set south_ports       {update_* scan_* test_mode}
} else {
  set aspect_target     2.0
  set aspect_tolerance  0.10
  set utilization_range {20.0 60.0}
  set top_layer         M7
  set supply_layer      M7
  set north_ports       {clk rst_n fetch_* predict_*}
  set south_ports       {refill_* snoop_* scan_* test_mode}
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

set die    [$block getDieArea]
set core   [$block getCoreArea]
set width  [microns [$die dx]]
set height [microns [$die dy]]
set aspect [expr {$width / $height}]
verdict outline/aspect [expr {abs($aspect - $aspect_target) <= $aspect_tolerance * $aspect_target}] \
  [format "%.2f x %.2f um, aspect %.3f, target %.1f" $width $height $aspect $aspect_target]

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] eq "CORE" && ![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area   [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
lassign $utilization_range low high
verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% of %.0f um2 free core, range %.0f to %.0f%%" $utilization [expr {$core_area - $macro_area}] $low $high]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set die_centre [expr {([microns [$die xMin]] + [microns [$die xMax]]) / 2}]
foreach inst $macros {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  set box    [$inst getBBox]
  set left   [microns [$box xMin]]
  set right  [microns [$box xMax]]
  set bottom [microns [$box yMin]]
  set top    [microns [$box yMax]]

  verdict macro/inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}] \
    "$name in the core"
  verdict macro/placed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is [$inst getPlacementStatus]"

  # Signal pins of an array are on one side: the side that faces the centre
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend pin_x [microns $x]
    }
  }
  if {[llength $pin_x] == 0} {
    continue
  }
  set pins_mean [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x]}]
  set centre    [expr {($left + $right) / 2}]
  if {$level eq "btb_top" && $master eq "btb_way"} {
    continue
  }

  # Open space on the pin side, up to the core edge or the next macro
  set pins_east [expr {$pins_mean > $centre}]
  set open      [expr {$pins_east ? [microns [$core xMax]] - $right : $left - [microns [$core xMin]]}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
      continue
    }
    set gap [expr {$pins_east ? [microns [$other_box xMin]] - $right : $left - [microns [$other_box xMax]]}]
    if {$gap >= 0 && $gap < $open} {
      set open $gap
    }
  }
  verdict macro/pins_face [expr {$open >= 5.0}] \
    [format "%s (%s, %s) pins %s, %.1f um open" $name $master [$inst getOrient] [expr {$pins_east ? "east" : "west"}] $open]

  # Keep-out: no standard cell within 1 um of an array
  set halo    [expr {round(1.0 * $dbu)}]
  set crowded 0
  foreach other [$block getInsts] {
    set other_master [$other getMaster]
    if {[$other_master isBlock] || [$other_master getType] ne "CORE"} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMax] > [$box xMin] - $halo && [$other_box xMin] < [$box xMax] + $halo && \
        [$other_box yMax] > [$box yMin] - $halo && [$other_box yMin] < [$box yMax] + $halo} {
      incr crowded
    }
  }
  verdict macro/keepout [expr {$crowded == 0}] "$name: $crowded cells within 1 um"
}

if {$level eq "btb_way"} {
  set core_left  [microns [$core xMin]]
  set core_right [microns [$core xMax]]
  set core_low   [microns [$core yMin]]
  foreach inst $macros {
    set master [[$inst getMaster] getName]
    set box    [$inst getBBox]
    set left   [microns [$box xMin]]
    set right  [microns [$box xMax]]
    set bottom [microns [$box yMin]]
    if {$master eq "fakeram_256x128"} {
      set at_edge [expr {abs($left - $core_left) < 1.0 || abs($right - $core_right) < 1.0}]
      verdict macro/target_edge $at_edge [format "%s spans x %.1f to %.1f" [$inst getName] $left $right]
    } else {
      set centred [expr {abs(($left + $right) / 2 - $die_centre) < 0.25 * $width && abs($bottom - $core_low) < 1.0}]
      verdict macro/tag_south $centred [format "%s at x %.1f, y %.1f" [$inst getName] $left $bottom]
    }
  }
} else {
  set ways {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "btb_way"} {
      lappend ways [list [microns [[$inst getBBox] xMin]] $inst]
    }
  }
  set ways [lsort -real -index 0 $ways]
  verdict partition/count [expr {[llength $ways] == 4}] "[llength $ways] partitions"
  set previous {}
  foreach entry $ways {
    set inst [lindex $entry 1]
    set box  [$inst getBBox]
    if {$previous ne ""} {
      set channel [microns [expr {[$box xMin] - [$previous xMax]}]]
      set row     [expr {[$box yMin] == [$previous yMin]}]
      verdict partition/channel [expr {$channel >= 0 && $channel <= 12.0 && $row}] \
        [format "%s: channel %.2f um, same row %d" [$inst getName] $channel $row]
    }
    set previous $box
    set mirrored [expr {[$inst getName] in {u_way2 u_way3}}]
    set expected [expr {$mirrored ? "MY" : "R0"}]
    verdict partition/orientation [expr {[$inst getOrient] eq $expected}] "[$inst getName] [$inst getOrient], expected $expected"
  }
}

# -----------------------------------------------------------------------------
# Pin sides and layers
# -----------------------------------------------------------------------------

set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net  [$bterm getNet]
  set side ""
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] eq $supply_layer} {
          incr supply_pins
        } else {
          verdict pin/supply_layer 0 "$name on [$layer getName], expected $supply_layer"
        }
        continue
      }
      if {[$layer getRoutingLevel] > $top_level} {
        verdict pin/layer 0 "$name on [$layer getName], above $top_layer"
      }
      if {[$box yMax] >= [$die yMax]} {
        set side north
      } elseif {[$box yMin] <= [$die yMin]} {
        set side south
      } elseif {[$box xMin] <= [$die xMin]} {
        set side west
      } else {
        set side east
      }
    }
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set wanted ""
  foreach pattern $north_ports {
    if {[string match $pattern $name]} {
      set wanted north
    }
  }
  foreach pattern $south_ports {
    if {[string match $pattern $name]} {
      set wanted south
    }
  }
  if {$wanted eq ""} {
    verdict pin/side 0 "$name has no side in the floorplan targets"
  } elseif {$side ne $wanted} {
    verdict pin/side 0 "$name on the $side edge, expected $wanted"
  } else {
    incr pins_on_side
  }
}
verdict pin/supply_layer [info exists supply_pins] "[expr {[info exists supply_pins] ? $supply_pins : 0}] supply pin shapes on $supply_layer"
verdict pin/sides [expr {[info exists pins_on_side]}] "[expr {[info exists pins_on_side] ? $pins_on_side : 0}] signal pins on their edges"

# -----------------------------------------------------------------------------
# Routing layers in the flow settings
# -----------------------------------------------------------------------------

set settings ""
foreach script [glob -directory $config *.tcl] {
  append settings [read [open $script]]
}
set stated [regexp -- "set_routing_layers\\s+-signal\\s+M\\d-$top_layer\\s" $settings]
verdict flow/top_layer $stated "signal routing up to $top_layer in [file tail $config]"

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

set scan_flops  0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan_flops
  } elseif {[string match DFF* $master]} {
    incr plain_flops
  }
}
puts [format "note  %-22s %d scan and %d plain flip-flops; chains are stitched after placement" scan/flops $scan_flops $plain_flops]

if {$failures > 0} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: pass"
