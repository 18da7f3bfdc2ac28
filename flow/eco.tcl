# ==============================================================================
# eco.tcl  Timing fixes on the routed database
# ==============================================================================

# Reads the routed database as the route stage left it (5_route_preeco.odb)
# and times it under the flow's SDC on extracted parasitics, read for each
# corner: the figures that sign-off reads (T11 and T12: setup equal to the
# hundredth of a ps). Where an endpoint misses setup or hold, it delays the
# clock of gated register groups whose inputs fail and whose outputs have
# room (useful skew), repairs setup and then hold to the stage's margins, and
# mends the hold endpoints that repair leaves. Only the new and changed cells
# are legalized (every other cell is locked), only their nets lose their
# wires, and the router rebuilds those, plus the nets of any pin that it
# reports without access (DRT-1231). Writes 5_route.odb for the finishing
# stage; with setup and hold met, the database passes unchanged.

set zvt_eco_script [file normalize [info script]]

# Extraction alone, in a session of its own (see ::zvt::eco::extract)
if {[info exists ::env(ZVT_ECO_SPEF)]} {
  read_db $::env(ZVT_ECO_DB)
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ZVT_ECO_SPEF)
  exit
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_preeco.odb 5_route.sdc

# With ZVT_ECO at 0 the routed database passes through unchanged
if {!$::env(ZVT_ECO)} {
  puts "eco: ZVT_ECO is 0, 5_route.odb is the route stage's database"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
  exit
}

set zvt_flow [file dirname [info script]]
set ::clock_tree_built 1
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

namespace eval ::zvt::eco {
  # Margins past zero that the stage repairs to, in ps, on the parasitics
  # that sign-off extracts alike
  variable setup_margin $::env(ZVT_ECO_SETUP_MARGIN)
  variable hold_margin  $::env(ZVT_ECO_HOLD_MARGIN)
  # Routing attempts, each after removing the wires of pins without access
  variable route_tries  3
  # A delay cell on a gate's clock pin, and the room that both the paths out
  # of its registers and its enable must keep after the delay
  variable skew_cell    HB1xp67_ASAP7_75t_L
  variable skew_room    60.0
  variable skew_gates   8
}

# ------------------------------------------------------------------------------
# Timing on extracted parasitics
# ------------------------------------------------------------------------------

# One extraction, read for each corner: with a single read_spef the fast
# corner's hold read 6 ps away from sign-off's. The extraction runs in a
# session of its own on the database as written, because extract_parasitics
# reorders the wires of the session's database, and the router then read
# them with 593,724 violations a third of the way through its first
# iteration (T12).
proc ::zvt::eco::extract {database name} {
  set spef [file join $::env(RESULTS_DIR) $name.spef]
  set log  [file join $::env(LOG_DIR) $name.log]
  exec env ZVT_ECO_DB=$database ZVT_ECO_SPEF=$spef \
    openroad -no_splash -threads $::env(NUM_CORES) -exit $::zvt_eco_script > $log 2>@1
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# The port budgets count from the register at the mean clock arrival, which
# the SDC picks when it is read. Read before the parasitics, it picked another
# register, and T13's round read hold on rst_n as +9.84 ps where sign-off
# read +2.94 ps before the round and +1.8 ps after it. The SDC is therefore
# read after each extraction and after the round's clock delays.
proc ::zvt::eco::constrain {} {
  uplevel #0 [list read_sdc $::env(ZVT_SDC)]
  set_propagated_clock [all_clocks]
}

proc ::zvt::eco::worst_slacks {} {
  set worst {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    dict set worst $corner setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    dict set worst $corner tns   [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    dict set worst $corner hold  [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  }
  return $worst
}

proc ::zvt::eco::report {label} {
  set worst [worst_slacks]
  foreach corner {slow fast} {
    puts [format "eco %-7s %-5s setup %8.2f ps  tns %10.2f ps  hold %8.2f ps" $label $corner \
            [dict get $worst $corner setup] [dict get $worst $corner tns] [dict get $worst $corner hold]]
  }
  return $worst
}

# Whether any corner misses setup or hold. Every round reroutes, so a block
# that meets timing on sign-off's parasitics passes unchanged.
proc ::zvt::eco::short {worst} {
  foreach corner {slow fast} {
    if {[dict get $worst $corner setup] < 0.0 || [dict get $worst $corner hold] < 0.0} {
      return 1
    }
  }
  return 0
}

# Worst slack of a list of pins, or a large number when none is timed
proc ::zvt::eco::worst {pins min_max} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin [expr {$min_max eq "max" ? "slack_max" : "slack_min"}]]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# ------------------------------------------------------------------------------
# Useful skew on clock gates
# ------------------------------------------------------------------------------

# Flops clocked through a gate, down its tree of clock buffers
proc ::zvt::eco::gated_flops {gate} {
  set flops {}
  set nets  [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } elseif {[regexp {^(DFF|SDF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend flops $inst
      }
    }
  }
  return $flops
}

# A gate qualifies when a register behind it fails setup while every path out
# of its registers, and its own enable, keep skew_room after the delay. The
# gates with the worst input slack come first.
proc ::zvt::eco::skew_candidates {} {
  variable skew_room
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set name     [$inst getName]
    set data_in  {}
    set data_out {}
    foreach flop [gated_flops $inst] {
      set flop_name [$flop getName]
      lappend data_in  [get_pins $flop_name/D]
      lappend data_out [get_pins $flop_name/QN]
    }
    if {[llength $data_in] == 0} {
      continue
    }
    set slack_in  [worst $data_in max]
    set slack_out [worst $data_out max]
    set slack_ena [worst [get_pins $name/ENA] max]
    if {$slack_in < 0 && $slack_out > $skew_room && $slack_ena > $skew_room} {
      lappend candidates [list $name $slack_in $slack_out $slack_ena]
    }
  }
  return [lsort -real -index 1 $candidates]
}

proc ::zvt::eco::skew {} {
  variable skew_cell
  variable skew_gates
  set count 0
  foreach candidate [lrange [skew_candidates] 0 [expr {$skew_gates - 1}]] {
    lassign $candidate name slack_in slack_out slack_ena
    insert_buffer -buffer_cell $skew_cell -load_pins [get_pins $name/CLK] \
      -buffer_name zvt_eco_skew_$count -net_name zvt_eco_skew_net_$count
    puts [format "eco skew: %s/CLK behind %s (input %.1f ps, output %.1f ps, enable %.1f ps)" \
            $name $skew_cell $slack_in $slack_out $slack_ena]
    incr count
  }
  puts "eco skew: $count clock gates delayed"
}

# ------------------------------------------------------------------------------
# Changed cells and nets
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
    set name [$inst getName]
    set now  [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
      lappend insts $inst
    }
  }
  return $insts
}

# Legalizes the changed instances only: every other placed instance is locked
# for detailed placement and placed again after it
proc ::zvt::eco::legalize {before} {
  set changed [changed $before]
  set move {}
  foreach inst $changed {
    dict set move [$inst getName] 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $move [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "eco: [llength $changed] instances new or changed, [llength $locked] locked for legalization"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Removes the wires of the given nets; returns how many had wires
proc ::zvt::eco::destroy_wires {nets} {
  set removed 0
  foreach net $nets {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  return $removed
}

# Wires of every net on an instance that is new, moved or resized
proc ::zvt::eco::unroute {before} {
  set nets [dict create]
  set changed [changed $before]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  set removed [destroy_wires [dict values $nets]]
  puts "eco: [llength $changed] instances new, moved or resized; wires of $removed of [dict size $nets] nets removed"
}

# The routed database keeps the guides of all nets, and with them the router
# assigned tracks to every net again (T12's round: 553,394 guides). Only nets
# without wires keep their guides (1,435 guides in the same round).
# Routed clock nets also lose the tree's non-default rule (double spacing):
# the router held their wires to it against the M1 and M2 rails and found
# 907 spacing violations, all between clock nets and VDD or VSS, which it
# could not mend on nets without guides (T13's round). The same wires had
# passed the route stage's router and sign-off's DRC.
proc ::zvt::eco::keep_guides {} {
  set cleared 0
  set rules   0
  set kept    0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      if {[llength [$net getGuides]] > 0} {
        $net clearGuides
        incr cleared
      }
      if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr rules
      }
    } else {
      incr kept
    }
  }
  puts "eco: guides cleared on $cleared routed nets, non-default rules on $rules, $kept nets without wires to route"
}

# The router stops on a pin that it finds no access point for (DRT-1231),
# also on nets that the round did not touch. The wires of that pin's net are
# removed, and routing starts again.
proc ::zvt::eco::route {} {
  variable route_tries
  set args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 -drc_report_iter_step 1 \
              -droute_end_iter $::env(ZVT_ECO_ROUTE_ITERATIONS)]
  for {set try 1} {$try <= $route_tries} {incr try} {
    if {![catch {detailed_route {*}$args} message]} {
      set report [open $::env(REPORTS_DIR)/5_eco_drc.rpt]
      set left   [regexp -all -line {^violation type} [read $report]]
      close $report
      if {$left > 0} {
        error "eco: detailed routing ended with $left violations, see $::env(REPORTS_DIR)/5_eco_drc.rpt"
      }
      puts "eco: detailed routing done at try $try, 0 violations"
      return
    }
    puts "eco: detailed routing stopped at try $try: $message"
    if {![regexp {No access point for (.+)/([^/ ]+) \(} $message -> inst_name pin_name]} {
      error "eco: detailed routing failed: $message"
    }
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL" || [set iterm [$inst findITerm $pin_name]] eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: no net found for $inst_name/$pin_name: $message"
    }
    set net [$iterm getNet]
    puts "eco: wires of [$net getName] removed ($inst_name/$pin_name without access): [destroy_wires [list $net]]"
  }
  error "eco: detailed routing failed after $route_tries tries"
}

# ------------------------------------------------------------------------------
# Round
# ------------------------------------------------------------------------------

::zvt::eco::extract [file join $::env(RESULTS_DIR) 5_route_preeco.odb] 5_eco_before
::zvt::eco::constrain
set worst [::zvt::eco::report before]

if {![::zvt::eco::short $worst]} {
  puts "eco: setup and hold met at both corners, database unchanged"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
  exit
}

remove_fillers
set before [::zvt::eco::snapshot]

# The route stage's routing layers and layer adjustments (grt_pre.tcl). A
# session that loads a database has neither, and global routing then takes
# every layer.
source $::env(FASTROUTE_TCL)
foreach {layer adjust} $::env(ZVT_GRT_ADJUST) {
  set_global_routing_layer_adjustment $layer $adjust
}
global_route -start_incremental

::zvt::eco::skew
::zvt::eco::constrain
repair_timing -setup -setup_margin $::zvt::eco::setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::zvt::eco::hold_margin -verbose

# Hold endpoints that repair gave up on, on the parasitics as they stand
uplevel #0 [list source [file join $zvt_flow hold_mend.tcl]]
::zvt::hold_mend::run -none

# Sliced registers back in their columns, then the new and changed cells
# legalized around all others
uplevel #0 [list source [file join $zvt_flow slices.tcl]]
::zvt::slices::repack
::zvt::eco::legalize $before

::zvt::eco::unroute $before
# The few rerouted nets may cross a tile that global routing counts as full;
# the detailed router settles it
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
::zvt::eco::keep_guides

::zvt::eco::route

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

::zvt::eco::extract [file join $::env(RESULTS_DIR) 5_route.odb] 5_eco_after
::zvt::eco::constrain
::zvt::eco::report after
