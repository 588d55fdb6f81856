# =============================================================================
# pins.tcl : btb_top pin regions and placement
# =============================================================================

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set die_width  [expr {double([[$block getDieArea] xMax]) / $dbu}]
set centre_x   [expr {$die_width / 2}]

set port_names [lmap bterm [$block getBTerms] {$bterm getName}]

# Port bits for each pattern, each bus in bit order
proc ports_matching {patterns} {
  global port_names
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lsearch -all -inline -glob $port_names $pattern]]
  }
  return $names
}

proc chain_pins {first count} {
  set names {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  return $names
}

proc edge_span {edge west east} {
  return [format "%s:%.3f-%.3f" $edge $west $east]
}

# -----------------------------------------------------------------------------
# North edge
# -----------------------------------------------------------------------------

set_io_pin_constraint -pin_names clk -region [edge_span top [expr {$centre_x - 0.5}] [expr {$centre_x + 0.5}]]

set north_pins [ports_matching {rst_n fetch_* predict_*}]
set_io_pin_constraint -pin_names $north_pins -region [edge_span top [expr {$centre_x - 50}] [expr {$centre_x + 50}]]

# -----------------------------------------------------------------------------
# South edge
# -----------------------------------------------------------------------------

# Refill and snoop ports sit under the arbiter at the centre, with the test
# controls and the top's own chains beside them. The chains of each
# partition leave 10 to 30 um in from its edge away from the centre.
set_io_pin_constraint -pin_names [ports_matching {refill_*}] -region [edge_span bottom [expr {$centre_x - 70}] [expr {$centre_x + 30}]]
set_io_pin_constraint -pin_names [ports_matching {snoop_*}]  -region [edge_span bottom [expr {$centre_x + 30}] [expr {$centre_x + 60}]]
set_io_pin_constraint -pin_names [concat test_mode scan_enable [chain_pins 16 4]] \
  -region [edge_span bottom [expr {$centre_x + 60}] [expr {$centre_x + 70}]]

set ways {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "btb_way"} {
    lappend ways [$inst getName]
  }
}
foreach name [lsort -dictionary $ways] index {0 1 2 3} {
  set box  [[$block findInst $name] getBBox]
  set west [expr {double([$box xMin]) / $dbu}]
  set east [expr {double([$box xMax]) / $dbu}]
  if {$index < 2} {
    set span [edge_span bottom [expr {$west + 10}] [expr {$west + 30}]]
  } else {
    set span [edge_span bottom [expr {$east - 30}] [expr {$east - 10}]]
  }
  set_io_pin_constraint -pin_names [chain_pins [expr {4 * $index}] 4] -region $span
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.144
