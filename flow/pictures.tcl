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

# Instances that match ZVT_PICTURE_INSTANCES, highlighted in the area around
# them, with the supply wires still hidden
if {[info exists ::env(ZVT_PICTURE_INSTANCES)]} {
  set bounds {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $::env(ZVT_PICTURE_INSTANCES) [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    foreach {index value} [list 0 [$box xMin] 1 [$box yMin] 2 [$box xMax] 3 [$box yMax]] {
      set value [ord::dbu_to_microns $value]
      if {[llength $bounds] < 4} {
        lappend bounds $value
      } elseif {($index < 2 && $value < [lindex $bounds $index]) || ($index >= 2 && $value > [lindex $bounds $index])} {
        lset bounds $index $value
      }
    }
  }
  if {[llength $bounds] < 4} {
    error "pictures: no instance matches $::env(ZVT_PICTURE_INSTANCES)"
  }
  select -type Inst -name $::env(ZVT_PICTURE_INSTANCES) -highlight 0
  select -type Net -name $::env(ZVT_PICTURE_INSTANCES) -highlight 1
  gui::clear_selections
  gui::set_display_controls "Nets/*" visible false
  set margin 8.0
  set zoom [list [expr {[lindex $bounds 0] - $margin}] [expr {[lindex $bounds 1] - $margin}] \
                 [expr {[lindex $bounds 2] + $margin}] [expr {[lindex $bounds 3] + $margin}]]
  set zoom_resolution 0.02
  if {[info exists ::env(ZVT_PICTURE_RESOLUTION)]} {
    set zoom_resolution $::env(ZVT_PICTURE_RESOLUTION)
  }
  save_image -area $zoom -resolution $zoom_resolution [file join [pwd] ${prefix}_instances.png]
}
