# =============================================================================
# floorplan.tcl : btb_way outline, rows and tracks
# =============================================================================

# Outline for 47% of the free core on the final revision, from the routed
# base (2,191 um2 of cells in run route-2), the final revision's patch
# (16.6 um2) and room for the closure's repair cells. The core is 1764
# sites (95.256 um) by 348 rows (93.96 um), 8,950 um2, which leaves
# 4,737 um2 beside the four arrays. A site count of 4 modulo 16 puts the
# die centre on an M5 track, and the clock pin there sits at the same place
# on a mirrored copy.
set core_width  95.256
set core_height 93.96

# The margin keeps the M5 straps clear of the pins on the die edge, and it
# is a multiple of both the row height and the M4 pitch, so arrays that sit
# on the core edge have their pins on track
set margin 2.16

set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan \
  -site      asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

source $platform_dir/openRoad/make_tracks.tcl
