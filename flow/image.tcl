# Picture of a stage's database
read_db $::env(BUILD_DIR)/$::env(IMAGE_STAGE).odb
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::fit
save_image -width 2000 [file normalize $::env(BUILD_DIR)/reports/$::env(IMAGE_NAME).png]
exit
