# ==============================================================================
# cts_post.tcl  SRAM clocks on the register tree, port budgets, timing repair
# ==============================================================================

set zvt_flow [file dirname [info script]]

# Each SRAM clock pin on its own buffer on a branch of the register tree
# (design review R12), placed legally before any timing is read.
uplevel #0 [list source [file join $zvt_flow sram_clock.tcl]]
::zvt::sram_clock::hang [file join $::env(RESULTS_DIR) 4_0_sram_clk.tsv]
detailed_placement

# at_mean_arrival picks its reference register only once the tree is built, and
# the flow clears SDC_FILE before this stage, so the SDC comes from ZVT_SDC.
set ::clock_tree_built 1
uplevel #0 [list read_sdc $::env(ZVT_SDC)]
estimate_parasitics -placement

# The tree as built, before any repair: kept for the clock records
orfs_write_db $::env(RESULTS_DIR)/4_0_tree.odb
uplevel #0 [list source [file join $zvt_flow clock_report.tcl]]
::zvt::clock_report::write [file join $::env(REPORTS_DIR) 4_tree_clock.rpt]
report_worst_slack -max
report_worst_slack -min
report_tns

repair_timing_helper

# Hold endpoints that repair gave up on
uplevel #0 [list source [file join $zvt_flow hold_mend.tcl]]
::zvt::hold_mend::run -placement

# Sliced registers that repair widened move aside before legalization
uplevel #0 [list source [file join $zvt_flow slices.tcl]]
::zvt::slices::repack

detailed_placement
check_placement -verbose
estimate_parasitics -placement
::zvt::clock_report::write [file join $::env(REPORTS_DIR) 4_cts_clock.rpt]
