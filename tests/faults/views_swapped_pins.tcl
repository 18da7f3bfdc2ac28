# ==============================================================================
# views_swapped_pins.tcl  Deliberate test fault: two north pins swapped
# ==============================================================================

# Swaps cl_data[0] and cl_data[1] in the routed database (ZVT_ODB, in memory)
# and writes its pin table to ZVT_PINS. The pin order check of make views must
# fail on it.
read_db $::env(ZVT_ODB)
set block [ord::get_db_block]

set places {}
foreach name {cl_data[0] cl_data[1]} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "views_swapped_pins: no port $name"
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  dict set places $name [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                              [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
                              [[$box getTechLayer] getName] \
                              [list [ord::dbu_to_microns [$box getDX]] [ord::dbu_to_microns [$box getDY]]]]
}
foreach {name other} {cl_data[0] cl_data[1] cl_data[1] cl_data[0]} {
  lassign [dict get $places $other] x y layer size
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

source scripts/views_pins.tcl
