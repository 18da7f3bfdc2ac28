# ==============================================================================
# views_layout.tcl  Netlists, abstract, pin table and parasitics
# ==============================================================================

set out $::env(ZVT_VIEWS)
read_db $::env(ZVT_ODB)

# ------------------------------------------------------------------------------
# Netlists and abstract
# ------------------------------------------------------------------------------

# Fill, decap and tap cells stay in the netlist with supplies only
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals [lmap mterm [$master getMTerms] {
      expr {[$mterm getSigType] eq "SIGNAL" ? 1 : [continue]}
    }]
    if {![llength $signals]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/zvt.v
write_verilog -include_pwr_gnd $out/zvt_pg.v

# Each layer that the block uses is obstructed over all its shapes, pins aside,
# so that the top routes nothing across the block
write_abstract_lef -bloat_occupied_layers $out/zvt.lef

# ------------------------------------------------------------------------------
# Pin table
# ------------------------------------------------------------------------------

set ::env(ZVT_PINS) $out/zvt_pins.tsv
source [file join [file dirname [info script]] views_pins.tcl]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Extraction drops the router's patches from the database in memory, so it
# comes after every view that reads the wiring.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ZVT_RCX_RULES)

# The kit has one set of extraction rules, so every corner gets the same
# parasitics
set corners $::env(ZVT_CORNERS)
write_spef $out/zvt_[lindex $corners 0].spef
foreach corner [lrange $corners 1 end] {
  file copy -force $out/zvt_[lindex $corners 0].spef $out/zvt_$corner.spef
}
