# =============================================================================
# image.tcl : btb_way layout picture
# =============================================================================

set build_dir $::env(BUILD_DIR)
set image     [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "4_place"}]
set width     [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1400}]

read_db $build_dir/$image.odb

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]

# Before routing, wires would hide the cells. The routed picture shows the
# signal and clock wires, with the supply grid left out.
if {[string match 6_* $image]} {
  gui::set_display_controls "Nets/Power"  visible false
  gui::set_display_controls "Nets/Ground" visible false
} else {
  gui::set_display_controls "Nets/*" visible false
}

save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
  -width $width $build_dir/$image.png

exit
