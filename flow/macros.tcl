# ==============================================================================
# macros.tcl  SRAM columns of the south band
# ==============================================================================

source [file join [file dirname [info script]] plan.tcl]

set block      [ord::get_db_block]
set site       [lindex [lmap lib [[ord::get_db] getLibs] {$lib findSite $::env(PLACE_SITE)}] 0]
set site_width [ord::dbu_to_microns [$site getWidth]]
lassign [::zvt::core_box] core_lx core_ly core_ux core_uy

# SRAMs found by master class, told apart by their wrapper instance
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}

proc find_sram {srams wrapper} {
  set found [lsearch -all -inline -glob [lmap inst $srams {$inst getName}] "*${wrapper}.*"]
  if {[llength $found] != 1} {
    utl::error FLW 901 "SRAM of $wrapper: [llength $found] instances match, expected 1"
  }
  return [[ord::get_db_block] findInst [lindex $found 0]]
}

# Placement: the first SRAM of a column is the southern one. R0 puts the pins
# west and MY east, and each SRAM sits against its column's pin side. An SRAM
# starts on a 2.16 um step from the core's edge, where the rows (0.27 um) meet
# the M4 tracks (0.048 um) that its pins need, so a 42 um SRAM stacked on
# another leaves a gap of 1.2 um.
set stack_step 2.16
set placed  0
set planned 0.0
foreach region $::zvt::south_band {
  lassign $region kind width orientation wrappers
  set x       [::zvt::south_x $planned]
  set planned [expr {$planned + $width}]
  set y       $core_ly
  foreach wrapper $wrappers {
    set inst        [find_sram $srams $wrapper]
    set sram_width  [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set sram_height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    set sram_x      [expr {$orientation eq "MY" ? $x + $width - $sram_width : $x}]
    set sram_x      [expr {$core_lx + round(($sram_x - $core_lx) / $site_width) * $site_width}]
    if {$sram_x + $sram_width > $core_ux + 1e-6 || $y + $sram_height > $core_uy + 1e-6} {
      utl::error FLW 902 "[$inst getName] does not fit in the core"
    }
    place_macro -macro_name [$inst getName] -location [list $sram_x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set y [expr {$core_ly + ceil(($y + $sram_height - $core_ly) / $stack_step - 1e-9) * $stack_step}]
    incr placed
  }
}

if {$placed != [llength $srams]} {
  utl::error FLW 903 "placed $placed SRAMs of [llength $srams]"
}
