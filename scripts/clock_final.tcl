# ==============================================================================
# clock_final.tcl  Routed clock arrivals and slews at one corner
# ==============================================================================

# One corner a session, as sign-off times it, with the flow's extracted
# parasitics of the final database (ZVT_ODB, ZVT_SPEF) and the func SDC.
set corner $::env(ZVT_CORNER)
foreach lib $::env(ZVT_LIBS) {
  read_liberty $lib
}
read_db $::env(ZVT_ODB)

set ::clock_tree_built 1
read_sdc constraints/zvt_func.sdc
read_spef $::env(ZVT_SPEF)
set_propagated_clock [all_clocks]

source flow/clock_report.tcl
::zvt::clock_report::write $::env(ZVT_CLOCK_REPORT) $corner
