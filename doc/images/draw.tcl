read_db $::env(PICTURE_ODB)

proc draw_picture {} {
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  set resolution [expr {$height / 800.0}]

  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true

  save_image -resolution $resolution $::env(PICTURE_PNG)
}

# The layout view needs the GUI, which runs headless here and returns when the picture is written.
gui::show draw_picture false
