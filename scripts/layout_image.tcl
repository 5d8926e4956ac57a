# picture of a database for the README and run records
read_db $::env(IMAGE_ODB)
gui::show "source [file dirname [info script]]/layout_image_view.tcl" false
