# ==============================================================================
# flow_timing.tcl  The flow's own timing of a routed database, one mode and
#                  one corner a session
# ==============================================================================

# Reads the database (ZVT_ODB) with the corner's Liberty files (ZVT_LIBS), the
# flow's extracted parasitics (ZVT_SPEF, read for the corner) and one SDC
# (ZVT_SDC), and writes one line of worst setup, total negative setup and
# worst hold slack in ps, then the worst path of each check, to ZVT_REPORT.
# A mode with no timed path fails: its slack reads as no number.
set mode   $::env(ZVT_MODE)
set corner $::env(ZVT_CORNER)
foreach lib $::env(ZVT_LIBS) {
  read_liberty $lib
}
read_db $::env(ZVT_ODB)
read_spef $::env(ZVT_SPEF)

set ::clock_tree_built 1
read_sdc $::env(ZVT_SDC)
set_propagated_clock [all_clocks]

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns   [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
foreach value [list $setup $hold] {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    puts stderr "flow_timing: $mode $corner has no timed path (slack '$value')"
    exit 1
  }
}

set out [open $::env(ZVT_REPORT) w]
puts $out [format "flow_timing %-6s %-5s setup %8.2f ps  tns %10.2f ps  hold %8.2f ps" \
             $mode $corner $setup $tns $hold]
close $out
report_checks -path_delay max -format full_clock_expanded -digits 2 >> $::env(ZVT_REPORT)
report_checks -path_delay min -format full_clock_expanded -digits 2 >> $::env(ZVT_REPORT)
puts [format "flow_timing %-6s %-5s setup %8.2f ps  tns %10.2f ps  hold %8.2f ps" \
        $mode $corner $setup $tns $hold]
