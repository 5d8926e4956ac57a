gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Detailed view" visible true

# a placed picture shows cells on M1 to M4, a routed one the signal wires up to M7
if {[info exists ::env(IMAGE_ROUTED)] && $::env(IMAGE_ROUTED)} {
  set hidden {M1 M8 M9}
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
} else {
  set hidden {M5 M6 M7 M8 M9}
  gui::set_display_controls "Shape Types/Routing/*" visible false
}
foreach layer $hidden {
  gui::set_display_controls "Layers/$layer" visible false
}
save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
gui::hide
