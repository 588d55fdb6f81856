# =============================================================================
# abstract_compare.tcl : btb_top abstract LEF against the routed database
# =============================================================================

set signal_layer  M5
set supply_layer  M7
set routed_layers {M1 M2 M3 M4 M5 M6 M7}
set failures      0

proc fail {item message} {
  puts "FAIL  abstract/$item  $message"
  incr ::failures
}

# Shapes as {layer xMin yMin xMax yMax} in microns from the outline's
# lower left corner
proc shape {box dbu origin} {
  lassign $origin x y
  return [list [[$box getTechLayer] getName] \
            [format %.4f [expr {double([$box xMin] - $x) / $dbu}]] [format %.4f [expr {double([$box yMin] - $y) / $dbu}]] \
            [format %.4f [expr {double([$box xMax] - $x) / $dbu}]] [format %.4f [expr {double([$box yMax] - $y) / $dbu}]]]
}

# -----------------------------------------------------------------------------
# Abstract in an empty database
# -----------------------------------------------------------------------------

read_lef $::env(HANDOFF_TECH_LEF)
read_lef $::env(HANDOFF_LEF)
set lef_dbu [[ord::get_db] getDbuPerMicron]

# -----------------------------------------------------------------------------
# Routed database
# -----------------------------------------------------------------------------

set routed [odb::dbDatabase_create]
odb::read_db $routed $::env(HANDOFF_DB)
set block  [[$routed getChip] getBlock]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set origin [list [$die xMin] [$die yMin]]
set top    [$block getName]

set master [[ord::get_db] findMaster $top]
if {$master eq "NULL" || $master eq ""} {
  error "no macro $top in $::env(HANDOFF_LEF)"
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

set width      [format %.4f [expr {double([$master getWidth]) / $lef_dbu}]]
set height     [format %.4f [expr {double([$master getHeight]) / $lef_dbu}]]
set die_width  [format %.4f [expr {double([$die dx]) / $dbu}]]
set die_height [format %.4f [expr {double([$die dy]) / $dbu}]]
if {$width != $die_width || $height != $die_height} {
  fail size "macro $width x $height um, die $die_width x $die_height um"
}
if {[$master getType] ne "BLOCK"} {
  fail class "macro class [$master getType], not BLOCK"
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

set pin_shapes [dict create]
set directions [dict create]
foreach mterm [$master getMTerms] {
  set name   [$mterm getName]
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [shape $box $lef_dbu {0 0}]
    }
  }
  set shapes [lsort $shapes]
  dict set pin_shapes $name $shapes
  dict incr directions [$mterm getIoType]

  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || $bterm eq ""} {
    fail pin/$name "in the LEF, not a terminal of the database"
    continue
  }
  if {[$mterm getIoType] ne [$bterm getIoType]} {
    fail pin/$name "direction [$mterm getIoType] in the LEF, [$bterm getIoType] in the database"
  }
  if {[$mterm getSigType] ne [$bterm getSigType]} {
    fail pin/$name "use [$mterm getSigType] in the LEF, [$bterm getSigType] in the database"
  }

  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  set layer  [expr {$supply ? $supply_layer : $signal_layer}]
  set layers [lsort -unique [lmap item $shapes {lindex $item 0}]]
  if {$layers ne $layer} {
    fail pin/$name "on [join $layers {, }], not $layer alone"
  }

  set expected {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend expected [shape $box $dbu $origin]
    }
  }
  set expected [lsort $expected]
  if {$shapes ne $expected} {
    set missing {}
    foreach item $expected {
      if {$item ni $shapes} {
        lappend missing $item
      }
    }
    set extra {}
    foreach item $shapes {
      if {$item ni $expected} {
        lappend extra $item
      }
    }
    fail pin/$name "shapes differ ([llength $shapes] in the LEF, [llength $expected] in the database),\
                    not in the LEF: [lrange $missing 0 1], not in the database: [lrange $extra 0 1]"
  }

  # A signal pin must reach the outline for the chip's router to land on it
  if {!$supply} {
    foreach item $shapes {
      lassign $item layer_name x_low y_low x_high y_high
      if {$x_low != 0 && $y_low != 0 && $x_high != $die_width && $y_high != $die_height} {
        fail pin/$name "shape $item does not reach the outline"
      }
    }
  }
}

foreach bterm [$block getBTerms] {
  if {![dict exists $pin_shapes [$bterm getName]]} {
    fail pin/[$bterm getName] "terminal of the database, not in the LEF"
  }
}

puts "LEF pins: [join [lmap {direction count} $directions {list $count [string tolower $direction]}] {, }]"

# -----------------------------------------------------------------------------
# Supply pins against the grid
# -----------------------------------------------------------------------------

foreach net_name {VDD VSS} {
  set straps {}
  set net [$block findNet $net_name]
  if {$net ne "NULL" && $net ne ""} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $supply_layer} {
          lappend straps [shape $box $dbu $origin]
        }
      }
    }
  }
  set straps [lsort $straps]
  set shapes [expr {[dict exists $pin_shapes $net_name] ? [dict get $pin_shapes $net_name] : {}}]
  if {[llength $straps] == 0} {
    fail supply/$net_name "no $supply_layer strap in the database"
  } elseif {$shapes ne $straps} {
    fail supply/$net_name "[llength $shapes] pin shapes in the LEF, [llength $straps] $supply_layer straps in the database"
  } else {
    puts "LEF $net_name: [llength $shapes] shapes, one on each $supply_layer strap"
  }
}

# -----------------------------------------------------------------------------
# Obstructions
# -----------------------------------------------------------------------------

set obstructions [dict create]
foreach box [$master getObstructions] {
  set item [shape $box $lef_dbu {0 0}]
  dict lappend obstructions [lindex $item 0] [lrange $item 1 end]
}
foreach layer_name $routed_layers {
  if {![dict exists $obstructions $layer_name]} {
    fail obs/$layer_name "no obstruction"
  }
}
puts "LEF obstruction: [join [lmap {layer_name rects} $obstructions {list $layer_name [llength $rects]}] {, }]"

# Overlap or touch, edges included
dict for {name shapes} $pin_shapes {
  set blocked {}
  foreach item $shapes {
    lassign $item layer_name x_low y_low x_high y_high
    if {![dict exists $obstructions $layer_name]} {
      continue
    }
    foreach rect [dict get $obstructions $layer_name] {
      lassign $rect left bottom right upper
      if {$left <= $x_high && $right >= $x_low && $bottom <= $y_high && $upper >= $y_low} {
        lappend blocked "$layer_name obstruction ($rect) on shape ($x_low $y_low $x_high $y_high)"
        break
      }
    }
  }
  if {[llength $blocked] > 0} {
    fail obs/$name "[llength $blocked] of [llength $shapes] pin shapes covered or touched, first: [lindex $blocked 0]"
  }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {$failures > 0} {
  puts "abstract compare: $failures failed"
  exit 1
}
puts "abstract compare: pass"
