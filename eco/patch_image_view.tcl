gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Detailed view" visible true
foreach layer {M8 M9} {
  gui::set_display_controls "Layers/$layer" visible false
}
foreach name $::image_nets {
  select -type Net -name $name -highlight 0
}
gui::clear_selections
save_image -area $::image_area -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
gui::hide
