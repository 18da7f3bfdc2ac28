# ==============================================================================
# views_two_corners.tcl  Deliberate test fault: fast model with two corners
# ==============================================================================

# Writes the fast corner's model (ZVT_MODEL) with the slow corner loaded in the
# same session, which gives it the slow clock-to-output delays. The view check
# must fail on it.
define_corners slow fast
foreach lib $::env(ZVT_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ZVT_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ZVT_ODB)
read_spef $::env(ZVT_SPEF)

set ::clock_tree_built 1
read_sdc $::env(ZVT_SDC)
set_propagated_clock [all_clocks]
write_timing_model -scene fast -library_name zvt_$::env(ZVT_MODE)_$::env(ZVT_CORNER) -cell_name zvt $::env(ZVT_MODEL)

# The view check reads an early model beside it: the same faulty model
file copy -force $::env(ZVT_MODEL) [file rootname $::env(ZVT_MODEL)]_early.lib
