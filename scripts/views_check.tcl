# ==============================================================================
# views_check.tcl  Port slacks through the timing model against the layout
# ==============================================================================

# tclsh scripts/views_check.tcl MODE CORNER FLAT NOMINAL DERATED REPORT
#
# FLAT holds the routed block's port slacks, signed off and nominal; NOMINAL
# and DERATED the slacks through the model without and with derates on its
# cell delays, the late model read for setup and the early one for hold. Each
# port's nominal setup and hold slack through the models must equal the
# block's within ZVT_BOUND_PS. The derated slacks are compared with the
# signed-off ones and reported.
lassign $argv mode corner flat_path nominal_path derated_path report_path
set bound $::env(ZVT_BOUND_PS)

# Rows of a table by their first field, after its header
proc read_table {path header} {
  set source [open $path]
  set lines  [split [string trimright [read $source] "\n"] "\n"]
  close $source
  if {[lindex $lines 0] ne [join $header "\t"]} {
    puts "FAIL  views_check  $path: unknown header '[lindex $lines 0]'"
    exit 1
  }
  set rows {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line "\t"]
    if {[llength $fields] != [llength $header]} {
      puts "FAIL  views_check  $path: unparsed line '$line'"
      exit 1
    }
    dict set rows [lindex $fields 0] [lrange $fields 1 end]
  }
  return $rows
}

set flat    [read_table $flat_path {port setup_ps hold_ps nominal_setup_ps nominal_hold_ps}]
set nominal [read_table $nominal_path {port direction setup_ps hold_ps left_out}]
set derated [read_table $derated_path {port direction setup_ps hold_ps left_out}]

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

set report [open $report_path w]
puts $report [join {port nominal_setup_ps model_setup_ps nominal_hold_ps model_hold_ps
                    setup_ps derated_setup_ps hold_ps derated_hold_ps note} "\t"]
set failures {}
set worst    {}
set compared 0
set skipped  0
dict for {name slacks} $flat {
  lassign $slacks setup hold nominal_setup nominal_hold
  if {![dict exists $nominal $name] || ![dict exists $derated $name]} {
    lappend failures "$name: no such port at the top"
    continue
  }
  lassign [dict get $nominal $name] direction model_setup model_hold left_out
  lassign [dict get $derated $name] direction derated_setup derated_hold
  set row [list $name $nominal_setup $model_setup $nominal_hold $model_hold $setup $derated_setup $hold $derated_hold]
  if {$left_out ne ""} {
    puts $report [join [list {*}$row "left out: $left_out"] "\t"]
    incr skipped
    continue
  }

  set note {}
  foreach check {setup hold derated_setup derated_hold} \
          reference [list $nominal_setup $nominal_hold $setup $hold] \
          model [list $model_setup $model_hold $derated_setup $derated_hold] {
    if {$reference eq "none" && $model eq "none"} {
      continue
    }
    if {$reference eq "none" || $model eq "none"} {
      lappend failures "$name: $check slack $reference flat, $model through the model"
      lappend note "$check timed on one side only"
      continue
    }
    set offset [expr {$model - $reference}]
    if {![dict exists $worst $check] || abs($offset) > abs([lindex [dict get $worst $check] 0])} {
      dict set worst $check [list $offset $name]
    }
    if {$check in {setup hold} && abs($offset) > $bound} {
      lappend failures [format "%s: nominal %s slack %.2f ps flat, %.2f ps through the model" \
                          $name $check $reference $model]
      lappend note [format "%s off by %.2f ps" $check $offset]
    }
  }
  puts $report [join [list {*}$row [join $note {, }]] "\t"]
  incr compared
}
close $report

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

foreach failure $failures {
  puts "  $failure"
}
foreach check {setup hold derated_setup derated_hold} {
  if {![dict exists $worst $check]} {
    puts "FAIL  views_check  $mode $corner: no port has a $check slack"
    exit 1
  }
  lassign [dict get $worst $check] largest($check) where($check)
}
puts [format "views_check  %s %s: with derates, the model reads setup %+.2f ps (%s) and hold %+.2f ps (%s) from the signed-off slack" \
        $mode $corner $largest(derated_setup) $where(derated_setup) $largest(derated_hold) $where(derated_hold)]
set summary [format "%s %s: %d ports, nominal setup %+.2f ps (%s), hold %+.2f ps (%s), bound %s ps, %d left out" \
               $mode $corner $compared $largest(setup) $where(setup) $largest(hold) $where(hold) \
               $bound $skipped]
if {[llength $failures]} {
  puts "FAIL  views_check  $summary"
  exit 1
}
puts "PASS  views_check  $summary"
