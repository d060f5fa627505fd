# picture of the routed top from its DEF, signal and supply wires shown
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
gui::set_display_controls "Instances/StdCells" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)

# the receiver's corner, where the lane and analog supply wires leave the die
if {[info exists ::env(IMAGE_CORNER_FILE)]} {
  save_image -area {0 0 1400 420} -resolution 0.5 $::env(IMAGE_CORNER_FILE)
}
