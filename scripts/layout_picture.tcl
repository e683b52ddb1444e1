# ==============================================================================
# layout_picture.tcl
# PNG of a placed or routed DEF
# ==============================================================================

# Inputs come from the environment: LEF_FILES, DEF_FILE, IMAGE_FILE and
# optionally IMAGE_WIDTH in pixels.
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

set image_width 1600
if {[info exists ::env(IMAGE_WIDTH)]} {
    set image_width $::env(IMAGE_WIDTH)
}

# Cells, macros and pads, without nets or tracks
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# The viewer has no extent of its own when drawn offscreen, so the die is
# given as the area.
set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
               [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

save_image -area $area -width $image_width $::env(IMAGE_FILE)
exit
