# ==============================================================================
# floorplan.tcl  Block outline from the synthesized area
# ==============================================================================

# The outline is fixed at RTL freeze by giving DIE_AREA and CORE_AREA in the
# configuration; until then it follows each synthesis.
set block [ord::get_db_block]

# Synthesized area
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area  [expr {$cell_area + $area}]
  }
}

# Site grid
set site        [lindex [lmap lib [[ord::get_db] getLibs] {$lib findSite $::env(PLACE_SITE)}] 0]
set site_width  [ord::dbu_to_microns [$site getWidth]]
set row_height  [ord::dbu_to_microns [$site getHeight]]

# Core at the starting utilization, long edge north
if {[env_var_exists_and_non_empty DIE_AREA] && [env_var_exists_and_non_empty CORE_AREA]} {
  lassign $::env(CORE_AREA) core_lx core_ly core_ux core_uy
  set core_width  [expr {$core_ux - $core_lx}]
  set core_height [expr {$core_uy - $core_ly}]
  puts "zvt outline: frozen at CORE_AREA $::env(CORE_AREA)"
} else {
  set core_area   [expr {($cell_area + $macro_area) / ($::env(ZVT_UTILIZATION) / 100.0)}]
  set core_height [expr {sqrt($core_area / $::env(ZVT_ASPECT))}]
  set core_height [expr {round($core_height / $row_height) * $row_height}]
  set core_width  [expr {$core_area / $core_height}]
  set core_width  [expr {round($core_width / $site_width) * $site_width}]

  # The margin is a multiple of 2.16 um, which puts the SRAMs' M4 pins on track
  set margin  $::env(ZVT_CORE_MARGIN)
  set core_lx $margin
  set core_ly $margin
  set core_ux [expr {$margin + $core_width}]
  set core_uy [expr {$margin + $core_height}]

  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_lx $core_ly $core_ux $core_uy]
  set ::env(DIE_AREA)  [format "%.3f %.3f %.3f %.3f" 0 0 [expr {$core_ux + $margin}] [expr {$core_uy + $margin}]]
}

# Outline report
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "zvt outline: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $utilization]
puts "zvt outline: DIE_AREA  $::env(DIE_AREA)"
puts "zvt outline: CORE_AREA $::env(CORE_AREA)"
