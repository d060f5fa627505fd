# picture of a layout from its DEF
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
gui::set_display_controls "Instances/StdCells" visible true
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
if {[info exists ::env(IMAGE_AREA)]} {
  save_image -area $::env(IMAGE_AREA) -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
} else {
  save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
}
