# ==============================================================================
# place_post.tcl  Scan chains by location, then placed timing
# ==============================================================================

set flow_dir [file dirname [info script]]

# Chains follow the placed flops
if {$::env(ZVT_SCAN)} {
  set scan_stitch [file join $flow_dir scan_stitch.tcl]
  if {![file exists $scan_stitch]} {
    utl::error FLW 930 "$scan_stitch is missing; only a trial may run with ZVT_SCAN=0"
  }
  uplevel #0 [list source $scan_stitch]
  estimate_parasitics -placement
} else {
  utl::warn FLW 931 "ZVT_SCAN=0: no scan chains, a trial run only"
}

# The placer's timing buffers and the scan port buffers join the supply nets
# here, so that CI's check of the globally placed database finds every
# supply pin on its net
global_connect

# Threshold flavours, against the 28% SLVT limit
set flavours {L 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(SL|L)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set slvt_share [expr {100.0 * [dict get $flavours SL] / max(1, [dict get $flavours L] + [dict get $flavours SL])}]

# Timing and area at global placement
set report_path [file join $::env(REPORTS_DIR) 3_3_global_place.rpt]
set report      [open $report_path w]
puts $report [format "cells LVT %d, SLVT %d (%.1f%%)" [dict get $flavours L] [dict get $flavours SL] $slvt_share]
puts $report "setup endpoints failing [sta::endpoint_violation_count max]"
close $report

sta::redirect_file_append_begin $report_path
report_design_area
report_tns
report_wns
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout cap slew} -format full_clock_expanded
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock
sta::redirect_file_end
