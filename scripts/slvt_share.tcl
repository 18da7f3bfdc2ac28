# ==============================================================================
# slvt_share.tcl  Share of SLVT cells among standard cells
# ==============================================================================

set limit_percent 28.0
set database      build/flow/results/asap7/zvt/base/3_place.odb
if {[info exists ::env(ZVT_ODB)] && $::env(ZVT_ODB) ne ""} {
  set database $::env(ZVT_ODB)
}

proc verdict {status item figure} {
  puts [format "%-4s  %-12s  %s" $status $item $figure]
  if {$status ne "PASS"} {
    exit 1
  }
}

# Database
if {![file exists $database]} {
  verdict FAIL slvt_share "no database $database"
}
if {[catch {read_db $database} message]} {
  verdict FAIL slvt_share "cannot read $database: $message"
}

# Count by threshold flavour
# Taps, fillers and end caps carry no logic, so they count in neither share.
set physical {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST
              ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set counts   [dict create SL 0 L 0 R 0]
set unknown  {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in $physical} {
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  } else {
    lappend unknown [$master getName]
  }
}
if {[llength $unknown] > 0} {
  verdict FAIL slvt_share "[llength $unknown] cells of no known flavour, first [lindex $unknown 0]"
}

set total [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
if {$total == 0} {
  verdict FAIL slvt_share "no standard cells in $database"
}
set share  [expr {100.0 * [dict get $counts SL] / $total}]
set status [expr {$share <= $limit_percent ? "PASS" : "FAIL"}]
verdict $status slvt_share [format "%.2f%% SLVT (%d of %d standard cells, LVT %d, RVT %d), limit %.0f%%" \
  $share [dict get $counts SL] $total [dict get $counts L] [dict get $counts R] $limit_percent]
