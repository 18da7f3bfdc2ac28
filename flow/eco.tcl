# ==============================================================================
# eco.tcl  Timing fixes on the routed database
# ==============================================================================

# Reads the routed database as the route stage left it (5_route_preeco.odb),
# times it on extracted parasitics at both corners, delays the clock of gated
# register groups whose inputs fail and whose outputs have room (useful skew),
# repairs setup and then hold, routes the changed nets again and writes
# 5_route.odb for the finishing stage. Every step reports what it changed.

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
uplevel #0 [list read_sdc $::env(ZVT_SDC)]
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

namespace eval ::zvt::eco {
  # A delay cell on a gate's clock pin, and the room that both the paths out
  # of its registers and its enable must keep after the delay
  variable skew_cell    HB1xp67_ASAP7_75t_L
  variable skew_room    60.0
  variable skew_gates   8
}

# ------------------------------------------------------------------------------
# Timing on extracted parasitics
# ------------------------------------------------------------------------------

proc ::zvt::eco::extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef [file join $::env(RESULTS_DIR) $name.spef]
  read_spef [file join $::env(RESULTS_DIR) $name.spef]
}

proc ::zvt::eco::report {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "eco %-7s %-5s setup %8.2f ps  tns %10.2f ps  hold %8.2f ps" $label $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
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
# Changed nets
# ------------------------------------------------------------------------------

proc ::zvt::eco::snapshot {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

# Wires of every net on an instance that is new, moved or resized
proc ::zvt::eco::unroute {before} {
  set nets [dict create]
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now  [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  set unrouted 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unrouted
    }
  }
  puts "eco: $changed instances new, moved or resized; wires of $unrouted nets removed"
}

# ------------------------------------------------------------------------------
# Round
# ------------------------------------------------------------------------------

::zvt::eco::extract 5_eco_before
::zvt::eco::report before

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
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Reset synchronizer inputs
# Shift mode times the reset pins as plain inputs, and the flow's SDC does
# not (func bounds them by a max delay only). Their one-buffer path to the
# first synchronizer stage, clocked 55 ps after the registers' mean, missed
# hold in shift mode by 17.6 ps at SS (T12). A delay cell there costs nothing
# in func, where the bound has 480 ps to spare.
foreach stage {u_core_reset u_ring_reset} {
  set pin [get_pins "$stage.stage1\$_DFF_P_/D"]
  insert_buffer -buffer_cell HB2xp67_ASAP7_75t_L -load_pins $pin \
    -buffer_name zvt_eco_${stage}_delay -net_name zvt_eco_${stage}_delay_net
  puts "eco: [get_full_name $pin] behind HB2xp67_ASAP7_75t_L"
}

# Sliced registers back in their columns before legalization
uplevel #0 [list source [file join $zvt_flow slices.tcl]]
::zvt::slices::repack
detailed_placement
check_placement -verbose

::zvt::eco::unroute $before
# The few rerouted nets may cross a tile that global routing counts as full;
# the detailed router settles it
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

::zvt::eco::extract 5_eco_after
::zvt::eco::report after

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
