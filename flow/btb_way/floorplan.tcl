# =============================================================================
# floorplan.tcl : btb_way outline, rows and tracks
# =============================================================================

# Outline, for 47% of the free core on the final revision. The base had
# 2,056 um2 of standard cells with scan flops (run scan-1) and 2,172 um2
# after the clock tree without the valid-group buffers (run cts-1 less
# 358 um2). With 3% more for repair on the routes and 19 um2 for the final
# revision, 2,256 um2 at 47% need 4,800 um2 of free core beside the
# 4,213 um2 of the four arrays. The core is 1764 sites (95.256 um) by 352
# rows (95.04 um), 9,053 um2, which leaves 4,840 um2. A site count of 4
# modulo 16 puts the die centre on an M5 track, and the clock pin there
# sits at the same place on a mirrored copy.
set core_width  95.256
set core_height 95.04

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
