# ==============================================================================
# views_check_top.tcl  Port slacks of a top that holds the timing model
# ==============================================================================

# Times the one-instance top (ZVT_TOP_V) through the model (ZVT_MODEL, with its
# early model beside it) under ZVT_TOP_SDC, and writes each port's slacks to
# ZVT_SLACKS, with the reason where the port is left out of the comparison.
foreach lib $::env(ZVT_LIBS) {
  read_liberty $lib
}
# The late model for setup, the early one beside it for hold
set early_model [file rootname $::env(ZVT_MODEL)]_early.lib
if {![file exists $early_model]} {
  puts "views_check_top: no early model $early_model"
  exit 1
}
read_liberty -max $::env(ZVT_MODEL)
read_liberty -min $early_model
read_verilog $::env(ZVT_TOP_V)
link_design zvt_views_top
read_sdc $::env(ZVT_TOP_SDC)

proc slack_ps {port side} {
  set slack [get_property $port slack_$side]
  if {$slack eq "INF" || abs($slack) > 1e9} {
    return none
  }
  return [format %.2f $slack]
}

# Clock ports: their slack is the worst of the paths inside the block, which
# the model holds only as arcs to the ports. Ports named by an exception that
# also names an inner pin: the model can't carry that exception.
set left_out {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set left_out [get_full_name $source] "clock port"
  }
}
set constraints [open $::env(ZVT_TOP_SDC)]
foreach line [split [read $constraints] "\n"] {
  if {[string match "# inner: *" $line]} {
    foreach {match name} [regexp -all -inline {get_ports \{([^\}]*)\}} $line] {
      dict set left_out $name "exception to an inner pin"
    }
  }
}
close $constraints

set table [open $::env(ZVT_SLACKS) w]
puts $table [join {port direction setup_ps hold_ps left_out} "\t"]
foreach port [get_ports *] {
  set name   [get_full_name $port]
  set reason [expr {[dict exists $left_out $name] ? [dict get $left_out $name] : ""}]
  puts $table [join [list $name [get_property $port direction] [slack_ps $port max] [slack_ps $port min] $reason] "\t"]
}
close $table
