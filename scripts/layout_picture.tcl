# ============================================================================
# layout_picture.tcl : layout or placement density picture of a database
# ============================================================================

# QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_picture.tcl with
# PICTURE_ODB, PICTURE_PNG, PICTURE_RESOLUTION (um a pixel) and
# PICTURE_MODE (layout or density) set

read_db $::env(PICTURE_ODB)

gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  if { $::env(PICTURE_MODE) == "density" } {
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Heat Maps/Placement Density" visible true
  }
  save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
} false
