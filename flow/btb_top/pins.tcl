# =============================================================================
# pins.tcl : btb_top pin regions and placement
# =============================================================================

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set die_width  [expr {double([[$block getDieArea] xMax]) / $dbu}]
set centre_x   [expr {$die_width / 2}]

# Bits of the ports that match, in bus order
proc port_bits {patterns} {
  global block
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $matched]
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

set north_pins [port_bits {rst_n fetch_* predict_*}]
set_io_pin_constraint -pin_names $north_pins -region [edge_span top [expr {$centre_x - 50}] [expr {$centre_x + 50}]]

# -----------------------------------------------------------------------------
# South edge
# -----------------------------------------------------------------------------

# Refill and snoop ports sit under the arbiter at the centre, the test
# controls and the top's own chains beside them. The chains of each
# partition leave below its outer half.
proc chain_pins {first count} {
  set names {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  return $names
}

set_io_pin_constraint -pin_names [port_bits {refill_*}] -region [edge_span bottom [expr {$centre_x - 70}] [expr {$centre_x + 30}]]
set_io_pin_constraint -pin_names [port_bits {snoop_*}]  -region [edge_span bottom [expr {$centre_x + 30}] [expr {$centre_x + 60}]]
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
