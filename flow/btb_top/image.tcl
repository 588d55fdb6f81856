# =============================================================================
# image.tcl : btb_top layout picture
# =============================================================================

# The view is drawn offscreen: the commands run inside gui::show, which
# returns once they are done
set picture [dict get {image 4_place.png picture 6_final.png} $stage]
set view {
  gui::clear_highlights -1
  gui::clear_selections
  gui::fit

  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  save_image -resolution 0.2 $build_dir/reports/$picture
}
gui::show $view false
