# =============================================================================
# check_floorplan.tcl : final revision's floorplan against the base database
# =============================================================================

# Compares a database of the final revision with the base database that it
# was built on: outline, rows, tracks, vias, pins, macros, taps, blockages,
# the supply nets' special wires shape by shape, and the connection rules.
# Any difference fails, and so does a database that cannot be read.
#
# Environment: ECO_DB, ECO_BASE_DB, and ECO_CHECK_UNPLACED=1 to require, at
# the first stage, that none of the final netlist's own cells is placed yet.

set eco_path  $::env(ECO_DB)
set base_path $::env(ECO_BASE_DB)
set unplaced  [expr {[info exists ::env(ECO_CHECK_UNPLACED)] && $::env(ECO_CHECK_UNPLACED) eq "1"}]

foreach path [list $eco_path $base_path] {
  if {![file readable $path]} {
    puts "FAIL  input                  $path cannot be read"
    exit 1
  }
}

read_db $eco_path
set eco [ord::get_db_block]

set base_db [odb::dbDatabase_create]
odb::read_db $base_db $base_path
set base [[$base_db getChip] getBlock]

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

proc rect {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc physical_only {master} {
  return [expr {[$master getType] eq "CORE_WELLTAP" || [string match ENDCAP* [$master getType]]}]
}

# -----------------------------------------------------------------------------
# Items of one database, each a list of text lines
# -----------------------------------------------------------------------------

proc outline_items {block} {
  return [list "die [rect [$block getDieArea]]" "core [rect [$block getCoreArea]]" \
    "dbu [$block getDbUnitsPerMicron]"]
}

proc row_items {block} {
  set items {}
  foreach row [$block getRows] {
    lappend items [list [$row getName] [[$row getSite] getName] {*}[$row getOrigin] [$row getOrient] \
      [$row getDirection] [$row getSiteCount] [$row getSpacing]]
  }
  return $items
}

proc track_items {block} {
  set items {}
  foreach grid [$block getTrackGrids] {
    set layer [[$grid getTechLayer] getName]
    lappend items [list $layer X {*}[$grid getGridX]] [list $layer Y {*}[$grid getGridY]]
  }
  return $items
}

proc via_items {block} {
  set items {}
  foreach via [$block getVias] {
    set boxes [lmap box [$via getBoxes] {list [[$box getTechLayer] getName] {*}[rect $box]}]
    lappend items [list [$via getName] {*}[lsort $boxes]]
  }
  return $items
}

# Every port with its type, and every shape of its pins
proc pin_items {block} {
  set items {}
  foreach term [$block getBTerms] {
    set head [list [$term getName] [$term getIoType] [$term getSigType]]
    set pins [$term getBPins]
    if {[llength $pins] == 0} {
      lappend items [list {*}$head no-pin]
    }
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        lappend items [list {*}$head [$pin getPlacementStatus] [[$box getTechLayer] getName] {*}[rect $box]]
      }
    }
  }
  return $items
}

proc halo {inst} {
  set box [$inst getHalo]
  return [expr {$box eq "NULL" ? "no-halo" : [rect $box]}]
}

proc macro_items {block} {
  set items {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend items [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus] [halo $inst]]
    }
  }
  return $items
}

proc tap_items {block} {
  set items {}
  foreach inst [$block getInsts] {
    if {[physical_only [$inst getMaster]]} {
      lappend items [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
    }
  }
  return $items
}

proc blockage_items {block} {
  set items {}
  foreach blockage [$block getBlockages] {
    set inst [$blockage getInstance]
    lappend items [list {*}[rect [$blockage getBBox]] soft [$blockage isSoft] \
      density [$blockage getMaxDensity] [expr {$inst eq "NULL" ? "-" : [$inst getName]}]]
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend items [list obstruction [[$box getTechLayer] getName] {*}[rect $box]]
  }
  return $items
}

proc supply_net_items {block} {
  set items {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      lappend items [list [$net getName] [$net getSigType] [$net getWireType] \
        [lsort [lmap term [$net getBTerms] {$term getName}]] swires [llength [$net getSWires]]]
    }
  }
  return $items
}

# Every special wire of one net: layer or via, box, shape and direction
proc swire_items {block name} {
  set items {}
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    return [list "no net $name"]
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        set via_name [expr {$via eq "NULL" ? [[$box getTechVia] getName] : [$via getName]}]
        lappend items [list [$swire getWireType] via $via_name {*}[rect $box] [$box getWireShapeType]]
      } else {
        lappend items [list [$swire getWireType] [[$box getTechLayer] getName] {*}[rect $box] \
          [$box getWireShapeType] [$box getDirection]]
      }
    }
  }
  return $items
}

proc rule_items {block} {
  set items {}
  foreach rule [$block getGlobalConnects] {
    set region [$rule getRegion]
    lappend items [list [[$rule getNet] getName] [$rule getInstPattern] [$rule getPinPattern] \
      [expr {$region eq "NULL" ? "-" : [$region getName]}]]
  }
  return $items
}

# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

# Lines in one list and not the other, at most three of each shown
proc compare {name eco_items base_items} {
  set eco_sorted  [lsort $eco_items]
  set base_sorted [lsort $base_items]
  if {$eco_sorted eq $base_sorted} {
    verdict $name 1 "[llength $eco_sorted] items identical"
    return
  }
  set only_eco  {}
  set only_base {}
  set counts    {}
  foreach item $base_sorted {
    dict incr counts $item
  }
  foreach item $eco_sorted {
    if {[dict exists $counts $item] && [dict get $counts $item] > 0} {
      dict incr counts $item -1
    } else {
      lappend only_eco $item
    }
  }
  dict for {item count} $counts {
    for {set i 0} {$i < $count} {incr i} {
      lappend only_base $item
    }
  }
  set detail [format "%d items against the base's %d: %d only in the final, %d only in the base" \
    [llength $eco_sorted] [llength $base_sorted] [llength $only_eco] [llength $only_base]]
  verdict $name 0 $detail
  foreach item [lrange $only_eco 0 2] {
    puts "      final: [string range $item 0 160]"
  }
  foreach item [lrange $only_base 0 2] {
    puts "      base:  [string range $item 0 160]"
  }
}

puts "floorplan of $eco_path against $base_path"

if {[$eco getName] ne [$base getName]} {
  verdict design 0 "[$eco getName] against the base's [$base getName]"
}
compare outline       [outline_items $eco]     [outline_items $base]
compare rows          [row_items $eco]         [row_items $base]
compare tracks        [track_items $eco]       [track_items $base]
compare vias          [via_items $eco]         [via_items $base]
compare pins          [pin_items $eco]         [pin_items $base]
compare macros        [macro_items $eco]       [macro_items $base]
compare taps          [tap_items $eco]         [tap_items $base]
compare blockages     [blockage_items $eco]    [blockage_items $base]
compare supply_nets   [supply_net_items $eco]  [supply_net_items $base]
foreach net {VDD VSS} {
  compare "wires_$net" [swire_items $eco $net] [swire_items $base $net]
}
compare connect_rules [rule_items $eco]        [rule_items $base]

# Every supply pin of the final netlist's cells is on its supply net
set open_pins 0
set joined    0
foreach inst [$eco getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_pins
    } else {
      incr joined
    }
  }
}
verdict supply_pins [expr {$open_pins == 0 && $joined > 0}] "$joined supply pins on their nets, $open_pins not"

if {$unplaced} {
  set placed 0
  set cells  0
  foreach inst [$eco getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![physical_only $master]} {
      incr cells
      if {[$inst isPlaced]} {
        incr placed
      }
    }
  }
  verdict cells_unplaced [expr {$placed == 0 && $cells > 0}] "$placed of the final netlist's $cells cells placed"
}

if {$failures > 0} {
  puts "floorplan FAIL: $failures items differ from the base"
  exit 1
}
puts "floorplan pass: identical to the base"
