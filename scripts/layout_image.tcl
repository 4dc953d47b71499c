# =============================================================================
# layout_image.tcl : placement picture of a flow database
# =============================================================================

# Run as: IMAGE_DB=... IMAGE_FILE=... [IMAGE_WIDTH=...] openroad -no_init -gui scripts/layout_image.tcl
# with QT_QPA_PLATFORM=offscreen on a machine without a display.

read_db $::env(IMAGE_DB)

gui::set_display_controls "*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Heat Maps/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Without an explicit area and width the offscreen view has no size yet.
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600}]
save_image -area $area -width $width $::env(IMAGE_FILE)
exit
