# ==============================================================================
# eco_peak.tcl  Two-vote peak as an ECO on the released layout
# ==============================================================================

# Reads release 1.0's routed database (5_eco_start.odb, a copy of its
# 6_final.odb) and changes each side's no-peak report: the register that took
# ~peak_valid when the token came now takes ~peak_valid | (peak_count < 2).
# The new gates go into free sites next to the report register, only they are
# legalized, and only the nets on them are routed again. Timing is then read
# on extracted parasitics and repaired on data paths if a corner misses.
# Writes 5_route.odb for the finishing stage.

set zvt_eco_script [file normalize [info script]]

# Extraction alone, in a session of its own (see ::zvt::eco_peak::extract)
if {[info exists ::env(ZVT_ECO_SPEF)]} {
  read_db $::env(ZVT_ECO_DB)
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ZVT_ECO_SPEF)
  exit
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc

set ::clock_tree_built 1
set_dont_use $::env(DONT_USE_CELLS)

namespace eval ::zvt::eco_peak {
  variable sides      {u_hist_a u_hist_c}
  # Count bits 15:1 are zero when the count is below two: three AND5 of the
  # inverted bits, joined with ~peak_valid in one AO31
  variable and_cell   AND5x1_ASAP7_75t_L
  variable or_cell    AO31x2_ASAP7_75t_L
  # Fillers cleared around each report register for the new gates, in um
  # and rows either side
  variable clear_um   3.0
  variable clear_rows 2
  variable setup_margin $::env(ZVT_ECO_SETUP_MARGIN)
  variable hold_margin  $::env(ZVT_ECO_HOLD_MARGIN)
  variable route_tries  3
}

# ------------------------------------------------------------------------------
# Netlist queries
# ------------------------------------------------------------------------------

# Registers by their RTL name, the part of the instance name before '$',
# less the database's escapes of bit brackets
proc ::zvt::eco_peak::registers {} {
  variable register
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^([^$]+)\$_} [$inst getName] -> rtl_name]} {
      dict lappend register [string map {\\ {}} $rtl_name] $inst
    }
  }
}

proc ::zvt::eco_peak::register {rtl_name} {
  variable register
  if {![dict exists $register $rtl_name] || [llength [dict get $register $rtl_name]] != 1} {
    error "eco_peak: no single register $rtl_name"
  }
  return [lindex [dict get $register $rtl_name] 0]
}

proc ::zvt::eco_peak::pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco_peak: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc ::zvt::eco_peak::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco_peak: net [$net getName] has no driving cell"
}

# ------------------------------------------------------------------------------
# Change of function
# ------------------------------------------------------------------------------

proc ::zvt::eco_peak::make_inst {name master_name x y} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco_peak: no master $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc ::zvt::eco_peak::make_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc ::zvt::eco_peak::connect {inst pin net} {
  [$inst findITerm $pin] connect $net
}

# The report register's input mux passes ~peak_valid when the token comes.
# That input moves to the new gate's output. Returns the report register.
proc ::zvt::eco_peak::change_side {side} {
  variable and_cell
  variable or_cell
  set report [register $side.report_no_peak]
  set valid  [register $side.peak_valid]
  set mux    [driver [pin_net $report D]]
  set valid_net [pin_net $valid QN]

  set inputs {}
  foreach iterm [$mux getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq $valid_net} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1} {
    error "eco_peak: [$mux getName] has [llength $inputs] inputs on [$valid_net getName]"
  }
  set mux_input [lindex $inputs 0]

  lassign [$report getLocation] x y
  set tag [string map {u_hist_ {}} $side]
  set or_inst  [make_inst eco_peak_${tag}_or $or_cell $x $y]
  set no_peak  [make_net eco_peak_${tag}_no_peak]
  $mux_input disconnect
  $mux_input connect $no_peak
  connect $or_inst Y $no_peak
  connect $or_inst B $valid_net

  # Inverted count bits 15:1, five to a gate
  foreach group {0 1 2} or_pin {A1 A2 A3} {
    set and_inst [make_inst eco_peak_${tag}_and$group $and_cell $x $y]
    set low      [make_net eco_peak_${tag}_low$group]
    connect $and_inst Y $low
    connect $or_inst $or_pin $low
    foreach and_pin {A B C D E} offset {1 2 3 4 5} {
      set bit [expr {5 * $group + $offset}]
      connect $and_inst $and_pin [pin_net [register "$side.peak_count\[$bit\]"] QN]
    }
  }
  puts "eco_peak: $side [$report getName] D mux [$mux getName]/[[$mux_input getMTerm] getName] now from [$no_peak getName]"
  return $report
}

# Fillers in a box around a cell make room for the gates next to it
proc ::zvt::eco_peak::clear_fillers {center} {
  variable clear_um
  variable clear_rows
  set block  [ord::get_db_block]
  set units  [$block getDefUnits]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set box    [$center getBBox]
  set x_low  [expr {[$box xMin] - round($clear_um * $units)}]
  set x_high [expr {[$box xMax] + round($clear_um * $units)}]
  set y_low  [expr {[$box yMin] - $clear_rows * $height}]
  set y_high [expr {[$box yMax] + $clear_rows * $height}]
  set removed 0
  foreach inst [$block getInsts] {
    if {[lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] < 0} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > $x_low && [$cell xMin] < $x_high && [$cell yMax] > $y_low && [$cell yMin] < $y_high} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "eco_peak: $removed fillers removed around [$center getName]"
}

# ------------------------------------------------------------------------------
# Placement and routing of changed cells
# ------------------------------------------------------------------------------

proc ::zvt::eco_peak::snapshot {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

# Instances that are new, moved or resized since the snapshot
proc ::zvt::eco_peak::changed {before} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now  [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
      lappend insts $inst
    }
  }
  return $insts
}

# Only the given instances move: every other placed one is locked
proc ::zvt::eco_peak::legalize {insts} {
  set move [dict create]
  foreach inst $insts {
    dict set move [$inst getName] 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $move [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "eco_peak: [llength $insts] instances to legalize, [llength $locked] locked"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Nets on the given instances lose their wires
proc ::zvt::eco_peak::unroute {insts} {
  set nets [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  set removed 0
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  puts "eco_peak: [dict size $nets] nets to route, wires of $removed removed"
  return [dict size $nets]
}

# Routed nets keep their wires and lose their guides, and routed clock nets
# their non-default rule, as in the release's ECO stage (flow/eco.tcl): with
# the guides the router assigned tracks to every net again, and with the rule
# it held routed clock wires to double spacing against the rails.
proc ::zvt::eco_peak::keep_guides {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    $net clearGuides
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
}

proc ::zvt::eco_peak::route {} {
  variable route_tries
  set report $::env(REPORTS_DIR)/5_eco_peak_drc.rpt
  set args [list -output_drc $report -verbose 1 -droute_end_iter $::env(ZVT_ECO_ROUTE_ITERATIONS)]
  for {set try 1} {$try <= $route_tries} {incr try} {
    if {![catch {detailed_route {*}$args} message]} {
      set file [open $report]
      set left [regexp -all -line {^violation type} [read $file]]
      close $file
      if {$left > 0} {
        error "eco_peak: detailed routing ended with $left violations, see $report"
      }
      puts "eco_peak: detailed routing done at try $try, 0 violations"
      return
    }
    # A pin without access (DRT-1231): its net loses its wires, and routing
    # starts again
    puts "eco_peak: detailed routing stopped at try $try: $message"
    if {![regexp {No access point for (.+)/([^/ ]+) \(} $message -> inst_name pin_name]} {
      error "eco_peak: detailed routing failed: $message"
    }
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
      error "eco_peak: no instance $inst_name: $message"
    }
    unroute [list $inst]
  }
  error "eco_peak: detailed routing failed after $route_tries tries"
}

# Every net on the given instances must have wires
proc ::zvt::eco_peak::check_wires {insts} {
  set open {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] eq "NULL" && [lsearch -exact $open [$net getName]] < 0} {
        lappend open [$net getName]
      }
    }
  }
  if {[llength $open] > 0} {
    error "eco_peak: nets without wires after routing: $open"
  }
}

# Global routing of the whole block, so that every net without wires gets
# guides, then detailed routing of those nets. Incremental global routing
# reroutes only nets whose pins moved to other routing cells: the peak_valid
# net of side A, which lost its mux pin and gained the new gate's pin in the
# same cell, kept no guides, and the router left it open.
proc ::zvt::eco_peak::route_changed {insts} {
  unroute $insts
  global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_peak.rpt
  keep_guides
  route
  check_wires $insts
}

# ------------------------------------------------------------------------------
# Timing on extracted parasitics
# ------------------------------------------------------------------------------

# Extraction runs in a session of its own on the database as written, since
# extract_parasitics reorders the session's wires (see flow/eco.tcl)
proc ::zvt::eco_peak::extract {database name} {
  set spef [file join $::env(RESULTS_DIR) $name.spef]
  set log  [file join $::env(LOG_DIR) $name.log]
  exec env ZVT_ECO_DB=$database ZVT_ECO_SPEF=$spef \
    openroad -no_splash -threads $::env(NUM_CORES) -exit $::zvt_eco_script > $log 2>@1
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  # The port budgets count from the mean register arrival, picked when the
  # SDC is read, so it is read after the parasitics
  uplevel #0 [list read_sdc $::env(ZVT_SDC)]
  set_propagated_clock [all_clocks]
}

proc ::zvt::eco_peak::report {label} {
  set short 0
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set tns   [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    set hold  [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    puts [format "eco_peak %-7s %-5s setup %8.2f ps  tns %10.2f ps  hold %8.2f ps" $label $corner $setup $tns $hold]
    if {$setup < 0.0 || $hold < 0.0} {
      set short 1
    }
  }
  return $short
}

# Slack of the new gates' endpoints, the report registers
proc ::zvt::eco_peak::report_endpoints {reports} {
  foreach report $reports {
    set pin [get_pins [$report getName]/D]
    puts [format "eco_peak endpoint %-40s setup %8.2f ps  hold %8.2f ps" [$report getName] \
            [get_property $pin slack_max] [get_property $pin slack_min]]
  }
}

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

::zvt::eco_peak::extract [file join $::env(RESULTS_DIR) 5_eco_start.odb] 5_eco_peak_before
::zvt::eco_peak::report before

# The route stage's routing layers and layer adjustments (flow/grt_pre.tcl)
source $::env(FASTROUTE_TCL)
foreach {layer adjust} $::env(ZVT_GRT_ADJUST) {
  set_global_routing_layer_adjustment $layer $adjust
}

::zvt::eco_peak::registers
set before  [::zvt::eco_peak::snapshot]
set reports {}
foreach side $::zvt::eco_peak::sides {
  set report [::zvt::eco_peak::change_side $side]
  ::zvt::eco_peak::clear_fillers $report
  lappend reports $report
}

set changed [::zvt::eco_peak::changed $before]
::zvt::eco_peak::legalize $changed
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
foreach inst [::zvt::eco_peak::changed $before] {
  if {[lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] < 0} {
    puts [format "eco_peak: %-24s %-22s at %s" [$inst getName] [[$inst getMaster] getName] [$inst getLocation]]
  }
}
::zvt::eco_peak::route_changed $changed

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

::zvt::eco_peak::extract [file join $::env(RESULTS_DIR) 5_route.odb] 5_eco_peak_after
::zvt::eco_peak::report_endpoints $reports
if {![::zvt::eco_peak::report after]} {
  puts "eco_peak: setup and hold met at both corners"
  exit
}

# Repair on data paths only: the clock tree stays as released
set before [::zvt::eco_peak::snapshot]
repair_timing -setup -setup_margin $::zvt::eco_peak::setup_margin -verbose
repair_timing -hold -hold_margin $::zvt::eco_peak::hold_margin -verbose
set changed [::zvt::eco_peak::changed $before]
foreach inst $changed {
  ::zvt::eco_peak::clear_fillers $inst
}
::zvt::eco_peak::legalize $changed
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
::zvt::eco_peak::route_changed $changed

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

::zvt::eco_peak::extract [file join $::env(RESULTS_DIR) 5_route.odb] 5_eco_peak_repaired
::zvt::eco_peak::report_endpoints $reports
if {[::zvt::eco_peak::report repaired]} {
  error "eco_peak: setup or hold still missed after repair"
}
