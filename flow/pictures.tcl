# ==============================================================================
# pictures.tcl  Layout pictures of one database for review
# ==============================================================================

read_db $::env(ZVT_DATABASE)
set prefix $::env(ZVT_PICTURE)

gui::clear_highlights -1
gui::clear_selections
gui::set_display_controls "*"                visible false
gui::set_display_controls "Layers/*"         visible true
gui::set_display_controls "Instances/*"      visible true
gui::set_display_controls "Shape Types/*"    visible true
gui::set_display_controls "Nets/*"           visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar"   visible true

# The offscreen view has no size of its own, so the area is always given
set die        [[ord::get_db_block] getDieArea]
set area       [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set width      [expr {[info exists ::env(ZVT_PICTURE_WIDTH)] ? $::env(ZVT_PICTURE_WIDTH) : 1600}]
set resolution [expr {[ord::dbu_to_microns [$die xMax]] / double($width)}]

# Grid, SRAMs and pins
save_image -area $area -resolution $resolution [file join [pwd] ${prefix}_grid.png]

# Cells, SRAMs and pins without supply wires
gui::set_display_controls "Nets/Power"       visible false
gui::set_display_controls "Nets/Ground"      visible false
gui::set_display_controls "Layers/M8"        visible false
gui::set_display_controls "Layers/M9"        visible false
save_image -area $area -resolution $resolution [file join [pwd] ${prefix}_cells.png]
