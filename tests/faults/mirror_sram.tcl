# ==============================================================================
# mirror_sram.tcl  Deliberate test fault: one SRAM mirrored
# ==============================================================================

# Turns u_link0 between MY and R0 in place, on its own footprint, so that its
# pins face away from the follower. The floorplan check must fail on it.
# The path is relative, so that a copy of the project damages its own build.
set database build/flow/results/asap7/zvt/base/3_3_place_gp.odb
if {[info exists ::env(ZVT_ODB)] && $::env(ZVT_ODB) ne ""} {
  set database $::env(ZVT_ODB)
}
read_db $database

set sram NULL
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [string match {*u_link0[./]*} [$inst getName]]} {
    set sram $inst
  }
}
if {$sram eq "NULL"} {
  error "mirror_sram: no SRAM u_link0 in $database"
}

# A FIRM macro refuses a new orientation, so it is released for the change.
set box    [$sram getBBox]
set x      [$box xMin]
set y      [$box yMin]
set status [$sram getPlacementStatus]
$sram setPlacementStatus PLACED
$sram setOrient [expr {[$sram getOrient] eq "R0" ? "MY" : "R0"}]
$sram setLocation $x $y
$sram setPlacementStatus $status
write_db $database
puts "mirror_sram: [$sram getName] now [$sram getOrient] in $database"
