# =============================================================================
# floorplan.tcl : btb_top outline, partitions, region arrays and taps
# =============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Multiple of step at or below x, counted from origin
proc snap_down {x origin step} {
  return [expr {$origin + floor(($x - $origin) / $step + 1e-6) * $step}]
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# The partition row sets the width: four partitions, 10 um to each side edge
# and channels of at most 12 um. The height is half the width. Both snap down
# to 2.16 um, which is a whole number of rows (0.27 um) and of M4 and M5
# tracks (0.048 um), so the channels end a little under 12 um.
set way_master  [$db findMaster btb_way]
set way_width   [microns [$way_master getWidth]]
set way_height  [microns [$way_master getHeight]]
set side_margin 10.0
set channel_max 12.0
set grid        2.16

set die_width  [snap_down [expr {4 * $way_width + 3 * $channel_max + 2 * $side_margin}] 0 $grid]
set die_height [snap_down [expr {$die_width / 2}] 0 $grid]
set channel    [expr {($die_width - 4 * $way_width - 2 * $side_margin) / 3}]

# Rows stop 2.16 um inside the die, which keeps the M5 straps clear of the
# edge pins
set core_margin 2.16

initialize_floorplan \
  -site      asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

source $platform_dir/openRoad/make_tracks.tcl

set core       [$block getCoreArea]
set core_left  [microns [$core xMin]]
set core_low   [microns [$core yMin]]
set core_top   [microns [$core yMax]]
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set centre_x   [expr {$die_width / 2}]

puts [format "Outline %.3f x %.3f um, partition %.3f x %.3f um, channel %.3f um" \
  $die_width $die_height $way_width $way_height $channel]

# -----------------------------------------------------------------------------
# Partitions
# -----------------------------------------------------------------------------

# Every partition puts its lookup and result pins at its north-east corner.
# u_way2 and u_way3 are mirrored (MY), so all four corners face the centre.
set ways {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "btb_way"} {
    lappend ways [$inst getName]
  }
}
set ways [lsort -dictionary $ways]

set way_low [snap_down [expr {($die_height - $way_height) / 2}] $core_low $row_height]
set index   0
foreach name $ways {
  set x           [snap_down [expr {$side_margin + $index * ($way_width + $channel)}] $core_left $site_width]
  set orientation [expr {$index < 2 ? "R0" : "MY"}]
  place_macro -macro_name $name -location [list $x $way_low] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
  incr index
}

# -----------------------------------------------------------------------------
# Region arrays
# -----------------------------------------------------------------------------

# The two arrays stand against the north core edge on either side of the
# centre. Their pins are all on the west side of the macro, so the west array
# is mirrored and both face the select and queue logic between them.
set regions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    lappend regions [$inst getName]
  }
}
set regions [lsort -dictionary $regions]

set region_master [$db findMaster fakeram7_256x32]
set region_width  [microns [$region_master getWidth]]
set region_height [microns [$region_master getHeight]]
set region_gap    21.6
set track_pitch   0.048

# The arrays' pins lie on M4 at 12 nm plus whole track pitches from their
# origin, which the platform's M4 tracks share only when the origin is a
# whole number of pitches from the die's. Snapped to rows instead, the east
# array's pins sat between two tracks, and the detailed router found no
# access to five of them (DRT-0255).
set region_low    [snap_down [expr {$core_top - $region_height}] 0 $track_pitch]

set region_west [snap_down [expr {$centre_x - $region_gap / 2 - $region_width}] $core_left $site_width]
set region_east [snap_down [expr {$centre_x + $region_gap / 2}] $core_left $site_width]

foreach name $regions x [list $region_west $region_east] orientation {MY R0} {
  place_macro -macro_name $name -location [list $x $region_low] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Channels
# -----------------------------------------------------------------------------

# Soft blockages keep the placer's cells out of the channels and the side
# margins, while repair buffers may still be legalized there
set edges [list $core_left]
foreach name $ways {
  set box [[$block findInst $name] getBBox]
  lappend edges [microns [$box xMin]] [microns [$box xMax]]
}
lappend edges [microns [$core xMax]]

set row_box [[$block findInst [lindex $ways 0]] getBBox]
foreach {west east} $edges {
  set blockage [odb::dbBlockage_create $block \
    [expr {round($west * $dbu)}] [$row_box yMin] [expr {round($east * $dbu)}] [$row_box yMax]]
  $blockage setSoft
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

foreach inst [concat $ways $regions] {
  set box [[$block findInst $inst] getBBox]
  puts [format "%-40s %-16s x %8.3f to %8.3f  y %8.3f to %8.3f  %s" $inst \
    [[[$block findInst $inst] getMaster] getName] \
    [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]] [microns [$box yMax]] \
    [[$block findInst $inst] getOrient]]
}

# -----------------------------------------------------------------------------
# Rows
# -----------------------------------------------------------------------------

# The top's own logic, some 2,000 um2, sits in a band 180 um wide at the
# centre, between the region arrays and around the arbiter. Rows over the
# whole core gave 1.85 million fillers, a 454 MB database and 83 minutes of
# sign-off in run route-2. Rows are therefore removed from the four corner
# fields beyond that band. They stay in the channels, in a band 10.8 um tall
# along each long edge of the partition row, where repeaters to the outer
# partitions stand, and in a band 5.4 um tall along the south core edge,
# which holds the buffers of the partitions' scan ports.
set band_half   90.0
set row_band    10.8
set south_band  5.4
set way_box     [[$block findInst [lindex $ways 0]] getBBox]
set way_bottom  [microns [$way_box yMin]]
set way_top     [microns [$way_box yMax]]
set core_right  [microns [$core xMax]]
set fields [list \
  [list $core_left                          [expr {$way_top + $row_band}]     [expr {$centre_x - $band_half}] $core_top] \
  [list [expr {$centre_x + $band_half}]     [expr {$way_top + $row_band}]     $core_right                     $core_top] \
  [list $core_left                          [expr {$core_low + $south_band}]  [expr {$centre_x - $band_half}] [expr {$way_bottom - $row_band}]] \
  [list [expr {$centre_x + $band_half}]     [expr {$core_low + $south_band}]  $core_right                     [expr {$way_bottom - $row_band}]]]

set site     [[lindex [$block getRows] 0] getSite]
set site_dbu [$site getWidth]
set removed  0.0
foreach row [$block getRows] {
  set box  [$row getBBox]
  set cuts {}
  foreach field $fields {
    lassign [lmap value $field {expr {round($value * $dbu)}}] west low east high
    if {[$box yMin] >= $low && [$box yMax] <= $high && [$box xMax] > $west && [$box xMin] < $east} {
      lappend cuts [list $west $east]
    }
  }
  if {[llength $cuts] == 0} {
    continue
  }
  lassign [$row getOrigin] x y
  set name   [$row getName]
  set orient [$row getOrient]
  set end    [$box xMax]
  set kept   0
  odb::dbRow_destroy $row
  set piece 0
  foreach cut [concat [lsort -integer -index 0 $cuts] [list [list $end $end]]] {
    lassign $cut west east
    set sites [expr {($west - $x) / $site_dbu}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_$piece $site $x $y $orient HORIZONTAL $sites $site_dbu
      incr piece
      incr kept $sites
    }
    set x [expr {$x + (($east - $x + $site_dbu - 1) / $site_dbu) * $site_dbu}]
  }
  set removed [expr {$removed + ([$box dx] - $kept * $site_dbu) * double([$box dy]) / $dbu / $dbu}]
}
puts [format "Rows removed from %.0f um2 of the core's corner fields" $removed]

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------

# Rows stop 2 um short of every macro
tapcell \
  -distance       25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -halo_width_x   2 \
  -halo_width_y   2
