# =============================================================================
# floorplan.tcl : btb_way outline, rows and tracks
# =============================================================================

# Outline, for 47% of the free core on the final revision. The base netlist
# has 1848 um2 of standard cells, taken as 1996 um2 (plus 8%) for the final.
# That needs 4247 um2 of free core beside the 4213 um2 of the four arrays
# (2 x 16.72 x 84 + 2 x 16.72 x 42), so the core is 8461 um2:
# 1702 sites (91.908 um) by 341 rows (92.07 um).
set core_width  91.908
set core_height 92.07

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
