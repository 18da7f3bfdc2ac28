# ==============================================================================
# cts_post.tcl  Port budgets on the built tree, then timing repair
# ==============================================================================

# at_mean_arrival picks its reference register only once the tree is built, and
# the flow clears SDC_FILE before this stage, so the SDC comes from ZVT_SDC.
set ::clock_tree_built 1
uplevel #0 [list read_sdc $::env(ZVT_SDC)]
estimate_parasitics -placement

repair_timing_helper

# Sliced registers that repair widened move aside before legalization
uplevel #0 [list source [file join [file dirname [info script]] slices.tcl]]
::zvt::slices::repack

detailed_placement
check_placement -verbose
estimate_parasitics -placement
