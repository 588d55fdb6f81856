# =============================================================================
# handoff_abstract.tcl : btb_top abstract LEF for chip integration
# =============================================================================

set start    [clock milliseconds]
set lef_file $::env(HANDOFF_LEF)

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set top   [$block getName]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# -----------------------------------------------------------------------------
# Outline and pins
# -----------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $lef_file.tool
set file [open $lef_file.tool]
set text [read $file]
close $file
file delete $lef_file.tool

# The frozen grid makes the M7 straps terminals of VDD and VSS, and the tool
# writes a terminal only when it has shapes
foreach net_name {VDD VSS} {
  if {[string first "\n  PIN $net_name\n" $text] < 0} {
    error "write_abstract_lef wrote no $net_name pin; the database has no $net_name terminal shapes"
  }
}

set directions [dict create INPUT 0 OUTPUT 0 INOUT 0]
set edges      [dict create north 0 south 0 east 0 west 0 inside 0]
foreach bterm [$block getBTerms] {
  dict incr directions [$bterm getIoType]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  if {[$box yMax] == [$die yMax]} {
    dict incr edges north
  } elseif {[$box yMin] == [$die yMin]} {
    dict incr edges south
  } elseif {[$box xMax] == [$die xMax]} {
    dict incr edges east
  } elseif {[$box xMin] == [$die xMin]} {
    dict incr edges west
  } else {
    dict incr edges inside
  }
}
puts "Abstract pins: [dict get $directions INPUT] input, [dict get $directions OUTPUT] output,\
      [dict get $directions INOUT] inout"
puts "Abstract signal pins by edge: [join [lmap {edge count} $edges {list $edge $count}] {, }]"

# -----------------------------------------------------------------------------
# Supply straps
# -----------------------------------------------------------------------------

foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set straps [lsort -integer -index 0 $straps]
  dict set supply $net_name $straps

  set pitches {}
  foreach left [lrange $straps 0 end-1] right [lrange $straps 1 end] {
    lappend pitches [expr {[lindex $right 0] - [lindex $left 0]}]
  }
  set pitches [lsort -integer -unique $pitches]
  set widths  [lsort -integer -unique [lmap strap $straps {expr {[lindex $strap 2] - [lindex $strap 0]}}]]
  set lows    [lsort -integer -unique [lmap strap $straps {lindex $strap 1}]]
  set highs   [lsort -integer -unique [lmap strap $straps {lindex $strap 3}]]
  puts [format "Abstract %s: %d straps on M7, width %s um, y %s to %s um, pitch %s um" $net_name [llength $straps] \
          [join [lmap value $widths {microns $value}] /] [join [lmap value $lows {microns $value}] /] \
          [join [lmap value $highs {microns $value}] /] [join [lmap value $pitches {microns $value}] /]]
}

# Gap from each VDD strap to the nearest VSS strap, edge to edge
set gaps {}
foreach power [dict get $supply VDD] {
  set nearest {}
  foreach ground [dict get $supply VSS] {
    set gap [expr {max([lindex $ground 0] - [lindex $power 2], [lindex $power 0] - [lindex $ground 2])}]
    if {$nearest eq {} || $gap < $nearest} {
      set nearest $gap
    }
  }
  lappend gaps $nearest
}
puts "Abstract VDD to VSS gap: [join [lmap value [lsort -integer -unique $gaps] {microns $value}] /] um"

# -----------------------------------------------------------------------------
# Obstructions
# -----------------------------------------------------------------------------

# The tool's obstruction spans the die height on every layer, so it covers
# the M5 pins at the north and south edges and the M7 straps. It is replaced
# by the whole die on M1 to M7, less a clearance of the layer's spacing
# around every pin shape, so that no obstruction covers or touches a pin.
set keepouts [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer     [$box getTechLayer]
      set clearance [$layer getSpacing [expr {min([$box getDX], [$box getDY])}]]
      dict lappend keepouts [$layer getName] [odb::newSetFromRect \
        [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    }
  }
}

set obstruction "  OBS\n"
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
  set free [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  if {[dict exists $keepouts $layer_name]} {
    foreach keepout [dict get $keepouts $layer_name] {
      set free [odb::subtractSet $free $keepout]
    }
  }
  set rects [odb::getRectangles $free]
  append obstruction "    LAYER $layer_name ;\n"
  foreach rect $rects {
    append obstruction "      RECT [microns [expr {[$rect xMin] - [$die xMin]}]] [microns [expr {[$rect yMin] - [$die yMin]}]]\
                        [microns [expr {[$rect xMax] - [$die xMin]}]] [microns [expr {[$rect yMax] - [$die yMin]}]] ;\n"
  }
  puts "Abstract obstruction $layer_name: [llength $rects] rectangles"
}
append obstruction "  END\n"

set obstruction_start [string first "\n  OBS\n" $text]
set macro_end         [string first "\nEND $top\n" $text]
if {$obstruction_start < 0 || $macro_end < $obstruction_start} {
  error "no obstruction section in the abstract of $top"
}
set text "[string range $text 0 $obstruction_start]$obstruction[string range $text [expr {$macro_end + 1}] end]"

set file [open $lef_file w]
puts -nonewline $file $text
close $file

set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
puts [format "Abstract %s: %s x %s um, %d pins, %d bytes, %.1f s" [file tail $lef_file] \
        [microns [$die dx]] [microns [$die dy]] [llength [$block getBTerms]] [file size $lef_file] $seconds]
