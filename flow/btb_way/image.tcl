# =============================================================================
# image.tcl : btb_way placement picture
# =============================================================================

set build_dir $::env(BUILD_DIR)

read_db $build_dir/4_place.odb

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]

# Signal and supply wires would hide the cells
gui::set_display_controls "Nets/*" visible false

save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
  -width 1400 $build_dir/4_place.png

exit
