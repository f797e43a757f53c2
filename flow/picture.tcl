# ==============================================================================
# picture.tcl : picture of the routed chip for the README
# ==============================================================================

read_db $::env(ODB)

proc ::nufenen_picture {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 2.0 $::env(IMAGE)
}

gui::show ::nufenen_picture false
