# =============================================================================
# floorplan.tcl : btb_way outline, rows and tracks
# =============================================================================

# Outline, for 47% of the free core on the final revision. The base netlist
# has 1799 um2 of standard cells, taken as 1943 um2 (plus 8%) for the final.
# That needs 4134 um2 of free core beside the 4213 um2 of the four arrays
# (2 x 16.72 x 84 + 2 x 16.72 x 42), so the core needs 8347 um2. It is
# 1684 sites (90.936 um) by 340 rows (91.8 um), 8348 um2. A site count of 4
# modulo 16 puts the die centre on an M5 track, and the clock pin there sits
# at the same place on a mirrored copy.
set core_width  90.936
set core_height 91.8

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
