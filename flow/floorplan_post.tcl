# ==============================================================================
# floorplan_post.tcl  Pin order and scan flops after the outline
# ==============================================================================

set flow_dir [file dirname [info script]]

# Pin order
uplevel #0 [list source [file join $flow_dir pins.tcl]]

# Scan flops in place of plain flops, before placement sizes anything
if {$::env(ZVT_SCAN)} {
  set scan_swap [file join $flow_dir scan_swap.tcl]
  if {![file exists $scan_swap]} {
    utl::error FLW 920 "$scan_swap is missing; only a trial may run with ZVT_SCAN=0"
  }
  uplevel #0 [list source $scan_swap]
} else {
  utl::warn FLW 921 "ZVT_SCAN=0: no scan flops, a trial run only"
}

# Timing and area at the floorplan, ideal clocks and no wires
set report_path [file join $::env(REPORTS_DIR) 2_1_floorplan.rpt]
sta::redirect_file_begin $report_path
report_design_area
report_tns
report_wns
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock
sta::redirect_file_end
