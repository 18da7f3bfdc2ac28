# ==============================================================================
# eco_lib.tcl  Procedures shared by the ECO scripts
# ==============================================================================

# An ECO script sets ::zvt::eco::name (for messages and report files) and
# sources this file after load_design. The procedures add cells to a routed
# database, legalize only them, and route only the nets on them.

namespace eval ::zvt::eco {
  variable name        eco
  variable route_tries 3
}

proc ::zvt::eco::say {message} {
  variable name
  puts "$name: $message"
}

proc ::zvt::eco::fail {message} {
  variable name
  error "$name: $message"
}

# ------------------------------------------------------------------------------
# Netlist edits
# ------------------------------------------------------------------------------

proc ::zvt::eco::make_inst {inst_name master_name x y {orient R0}} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    fail "no master $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $inst_name]
  if {$inst eq "NULL"} {
    fail "cannot create $inst_name"
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc ::zvt::eco::make_net {net_name} {
  set net [odb::dbNet_create [ord::get_db_block] $net_name]
  if {$net eq "NULL"} {
    fail "cannot create net $net_name"
  }
  return $net
}

proc ::zvt::eco::connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $pin"
  }
  $iterm connect $net
}

proc ::zvt::eco::is_filler {inst} {
  return [expr {[lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] >= 0}]
}

# ------------------------------------------------------------------------------
# Placement of new cells
# ------------------------------------------------------------------------------

proc ::zvt::eco::snapshot {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

# Instances that are new, moved or resized since the snapshot
proc ::zvt::eco::changed {before} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    set inst_name [$inst getName]
    set now  [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $inst_name] || [dict get $before $inst_name] ne $now} {
      lappend insts $inst
    }
  }
  return $insts
}

# Only the given instances move: every other placed one is locked
proc ::zvt::eco::legalize {insts} {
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
  say "[llength $insts] instances to legalize, [llength $locked] locked"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# ------------------------------------------------------------------------------
# Routing of changed nets
# ------------------------------------------------------------------------------

# Nets on the given instances lose their wires
proc ::zvt::eco::unroute {insts} {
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
  say "[dict size $nets] nets to route, wires of $removed removed"
  return [dict size $nets]
}

# Routed nets keep their wires and lose their guides, and routed clock nets
# their non-default rule (see flow/eco.tcl): with the guides the router
# assigned tracks to every net again, and with the rule it held routed clock
# wires to double spacing against the rails.
proc ::zvt::eco::keep_guides {} {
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

# Last lines of the stage's log, where the router prints what stopped it
proc ::zvt::eco::read_log_tail {} {
  variable name
  flush stdout
  set path [file join $::env(LOG_DIR) 5_$name.log]
  if {![file exists $path]} {
    return ""
  }
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  return [join [lrange $lines end-200 end] \n]
}

proc ::zvt::eco::detailed {} {
  variable name
  variable route_tries
  set report $::env(REPORTS_DIR)/5_${name}_drc.rpt
  set args [list -output_drc $report -verbose 1 -droute_end_iter $::env(ZVT_ECO_ROUTE_ITERATIONS)]
  for {set try 1} {$try <= $route_tries} {incr try} {
    if {![catch {detailed_route {*}$args} message]} {
      set file [open $report]
      set left [regexp -all -line {^violation type} [read $file]]
      close $file
      if {$left > 0} {
        fail "detailed routing ended with $left violations, see $report"
      }
      say "detailed routing done at try $try, 0 violations"
      return
    }
    # A pin without access (DRT-1231): its net loses its wires, and routing
    # starts again
    say "detailed routing stopped at try $try: $message"
    set log [read_log_tail]
    if {![regexp {No access point for (\S+)/([^/ ]+) \(} "$message\n$log" -> inst_name pin_name] &&
        ![regexp {Pin (\S+)/([^/ ]+) does not have access point} "$message\n$log" -> inst_name pin_name]} {
      fail "detailed routing failed: $message"
    }
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
      fail "no instance $inst_name: $message"
    }
    unroute [list $inst]
  }
  fail "detailed routing failed after $route_tries tries"
}

# Every net on the given instances must have wires
proc ::zvt::eco::check_wires {insts} {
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
    fail "nets without wires after routing: $open"
  }
}

# Global routing of the whole block, so that every net without wires gets
# guides, then detailed routing of those nets. Incremental global routing
# reroutes only nets whose pins moved to other routing cells, and left a net
# open in the first trial of release 1.1.
proc ::zvt::eco::route_changed {insts} {
  variable name
  unroute $insts
  global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_$name.rpt
  keep_guides
  detailed
  check_wires $insts
}

# ------------------------------------------------------------------------------
# Timing on extracted parasitics
# ------------------------------------------------------------------------------

# Extraction runs in a session of its own on the database as written, since
# extract_parasitics reorders the session's wires (see flow/eco.tcl). The
# calling script runs itself with ZVT_ECO_SPEF set and calls extract_only.
proc ::zvt::eco::extract_only {} {
  read_db $::env(ZVT_ECO_DB)
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ZVT_ECO_SPEF)
  exit
}

proc ::zvt::eco::extract {script database spef_name} {
  set spef [file join $::env(RESULTS_DIR) $spef_name.spef]
  set log  [file join $::env(LOG_DIR) $spef_name.log]
  exec env ZVT_ECO_DB=$database ZVT_ECO_SPEF=$spef \
    openroad -no_splash -threads $::env(NUM_CORES) -exit $script > $log 2>@1
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  # The port budgets count from the mean register arrival, picked when the
  # SDC is read, so it is read after the parasitics
  uplevel #0 [list read_sdc $::env(ZVT_SDC)]
  set_propagated_clock [all_clocks]
}

# Worst setup, total negative and worst hold slack per corner; returns 1 if
# a corner misses
proc ::zvt::eco::report {label} {
  variable name
  set short 0
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set tns   [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    set hold  [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    puts [format "%s %-7s %-5s setup %8.2f ps  tns %10.2f ps  hold %8.2f ps" $name $label $corner $setup $tns $hold]
    if {$setup < 0.0 || $hold < 0.0} {
      set short 1
    }
  }
  return $short
}
