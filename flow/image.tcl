# Picture of a stage's database, cells and macros without the supply grid and tracks
read_db $::env(BUILD_DIR)/$::env(IMAGE_STAGE).odb
set width 2000
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}
save_image -width $width -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  -display_option {{Tracks/*} false} -display_option {{Misc/Scale bar} true} \
  [file normalize $::env(BUILD_DIR)/reports/$::env(IMAGE_NAME).png]
