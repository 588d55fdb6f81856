# =============================================================================
# pins.tcl : btb_way pin placement
# =============================================================================

set die         [$block getDieArea]
set die_width   [expr {double([$die xMax]) / $dbu}]
set die_height  [expr {double([$die yMax]) / $dbu}]
set pin_layer   M5
set pin_size    {0.024 0.3}
set track_start 0.012
set track_pitch 0.048
set pin_pitch   [expr {3 * $track_pitch}]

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

# M5 track at or beyond x
proc on_track {x direction} {
  global track_start track_pitch
  set tracks [expr {($x - $track_start) / $track_pitch}]
  set tracks [expr {$direction eq "up" ? ceil($tracks - 1e-6) : floor($tracks + 1e-6)}]
  return [expr {$track_start + $tracks * $track_pitch}]
}

# One pin per step along an edge, from x eastwards
proc place_pin_row {names x edge step} {
  global pin_layer pin_size die_height
  set half [expr {[lindex $pin_size 1] / 2}]
  set y    [expr {$edge eq "north" ? $die_height - $half : $half}]
  foreach name $names {
    place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -pin_size $pin_size -force_to_die_boundary
    set x [expr {$x + $step}]
  }
  return $x
}

# -----------------------------------------------------------------------------
# North edge
# -----------------------------------------------------------------------------

# The clock sits at the centre of the edge, so a mirrored copy has it at the
# same place; its enable and the reset stand beside it
set clock_x [on_track [expr {$die_width / 2}] down]
place_pin_row {clock_enable clk rst_n} [expr {$clock_x - 4 * $track_pitch}] north [expr {4 * $track_pitch}]

# Lookup and result pins run up to the east corner, with the loop pins
# (A-stage lookup and results) nearest to it
set north_pins [port_bits {
  lookup_kind* lookup_odd_first lookup_start* lookup_way_enable lookup_even_tag* lookup_odd_tag*
  lookup_enable lookup_even_index* lookup_odd_index*
  result_valid result_chain result_position* result_end* result_type* result_target* result_region*
  result_hit result_empty result_even_index* result_odd_index*
}]
set north_east [on_track [expr {$core_east - 1.0}] down]
set north_west [expr {$north_east - ([llength $north_pins] - 1) * $pin_pitch}]
if {$north_west < $clock_x + 1.0} {
  error "the [llength $north_pins] lookup and result pins reach the clock pin"
}
place_pin_row $north_pins $north_west north $pin_pitch

# -----------------------------------------------------------------------------
# South edge
# -----------------------------------------------------------------------------

# West or east edge of an array in um
proc array_edge {master bank side} {
  global arrays dbu
  set box [[dict get $arrays $master $bank] getBBox]
  return [expr {double($side eq "west" ? [$box xMin] : [$box xMax]) / $dbu}]
}

# Below an array a pin could only leave on M5 across the macro, so the
# update and test pins enter through the channels between each bank's target
# and tag arrays, half in each. They take every second track to fit.
set channels [list \
  [array_edge fakeram_256x128 even east] [array_edge fakeram_256x64 even west] \
  [array_edge fakeram_256x64  odd  east] [array_edge fakeram_256x128 odd west]]

set south_pins [port_bits {
  update_write_even update_clear_all update_start* update_branch_valid* update_branch_end*
  update_branch_split* update_branch_type* update_snoop_byte* update_branch_region* update_branch_target*
  update_write_odd scan_enable test_mode scan_in* scan_out*
}]
set south_pitch [expr {2 * $track_pitch}]
set split       [expr {([llength $south_pins] + 1) / 2}]
set halves      [list [lrange $south_pins 0 [expr {$split - 1}]] [lrange $south_pins $split end]]

foreach {channel_start channel_end} $channels names $halves {
  set last [expr {[place_pin_row $names [on_track [expr {$channel_start + 0.5}] up] south $south_pitch] - $south_pitch}]
  if {$last > $channel_end - 0.5} {
    error "[llength $names] south pins overrun the channel from $channel_start to $channel_end um"
  }
}
