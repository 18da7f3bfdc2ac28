# deliberate test fault: core 10% narrower than the floorplan made it
# ==============================================================================
# narrow_core.tcl  Floorplan copy at a higher utilization
# ==============================================================================

read_db $::env(ZVT_ODB)
set block [ord::get_db_block]
set core  [$block getCoreArea]

# East edge moved in by a tenth of the core width, so about 59% utilization
set east [expr {[$core xMax] - [$core dx] / 10}]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] $east [$core yMax]]

write_db $::env(ZVT_FAULT_ODB)
puts "faulted: core east edge at [ord::dbu_to_microns $east] um in $::env(ZVT_FAULT_ODB)"
