# ==============================================================================
# grt_post.tcl  Hold endpoints left by the repairs on global routing
# ==============================================================================

uplevel #0 [list source [file join [file dirname [info script]] hold_mend.tcl]]
::zvt::hold_mend::run -global_routing

# New cells are legalized (sliced registers repacked first, grt_pre.tcl) and
# their nets routed again
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold_mend.rpt
estimate_parasitics -global_routing
report_worst_slack -min
report_worst_slack -max
