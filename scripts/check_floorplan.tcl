# ==============================================================================
# check_floorplan.tcl  Floorplan and scan targets of the placed design
# ==============================================================================

# ==============================================================================
# Targets
# ==============================================================================

# One point of utilization covers synthesis runs after the outline is fixed.
set target_utilization 53.0
set utilization_margin 1.0
set top_signal_layer   M7
set supply_layer       M9
set plain_stages       {*u_core_reset[./]* *u_ring_reset[./]*}
set chain_clocks       {0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 clk 7 ring_clk}

# SRAM orientation and pin edge, by wrapper instance
set macro_plan {
  u_clu0a  R0 west
  u_clu0b  R0 west
  u_link0  MY east
  u_link1  R0 west
  u_clu1a  MY east
  u_clu1b  MY east
  u_hist_a R0 west
  u_hist_c R0 west
}

# North edge, west to east
set north_ports {}
foreach {name width} {cl_data 64 cl_valid 0 cl_ready 0 seg_data 64 seg_valid 0 seg_ready 0
                      dec_data 48 dec_valid 0} {
  if {$width == 0} {
    lappend north_ports $name
  }
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend north_ports "$name\[$bit\]"
  }
}

# South edge, in any order
set south_ports {clk rst_n ring_clk ring_rst_n ring_en ring_update ring_in ring_out scan_en test_mode}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend south_ports "scan_in\[$bit\]" "scan_out\[$bit\]"
}

# ==============================================================================
# Reporting
# ==============================================================================

source [file join [file dirname [info script]] pending.tcl]

namespace eval ::check {
  variable failed 0
  variable passed 0
  variable open   0
}

proc ::check::line {status item figure} {
  variable failed
  variable passed
  variable open
  switch $status {
    PASS    { incr passed }
    OPEN    { incr open }
    default { incr failed }
  }
  puts [format "%-4s  %-20s  %s" $status $item $figure]
}

# Runs one item. An item that cannot be read fails.
proc ::check::item {item body} {
  if {[catch {uplevel 1 $body} message]} {
    line FAIL $item "cannot be read: [lindex [split $message \n] 0]"
  }
}

proc ::check::setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "setting $name is not in the environment"
  }
  return $::env($name)
}

proc ::check::um {value} {
  return [format %.2f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# ==============================================================================
# Netlist tracing
# ==============================================================================

proc ::check::kind {inst} {
  set name [[$inst getMaster] getName]
  foreach {pattern kind} {BUF* buffer HB* buffer INV* inverter ICG* gate SDFH* scan DFF* plain} {
    if {[string match $pattern $name]} {
      return $kind
    }
  }
  return other
}

# Driver of a net: {iterm ITERM}, {port BTERM} or {}
proc ::check::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  return {}
}

# Input port behind a net, through buffers, inverters and clock gates
proc ::check::root_port {net roots_name} {
  upvar 1 $roots_name roots
  set path {}
  set port ""
  while {$net ne "NULL" && [llength $path] < 64} {
    set id [$net getId]
    if {[info exists roots($id)]} {
      set port $roots($id)
      break
    }
    lappend path $id
    lassign [driver $net] what object
    if {$what eq "port"} {
      set port [$object getName]
      break
    }
    if {$what ne "iterm"} {
      break
    }
    set inst [$object getInst]
    switch [kind $inst] {
      buffer   -
      inverter { set net [[$inst findITerm A] getNet] }
      gate     { set net [[$inst findITerm CLK] getNet] }
      default  { break }
    }
  }
  foreach id $path {
    set roots($id) $port
  }
  return $port
}

# Scan inputs and output ports that a net reaches through buffers and
# inverters: a list of {si INST INVERSIONS} and {port NAME INVERSIONS}
proc ::check::scan_loads {net} {
  set loads {}
  set queue [list [list $net 0]]
  set seen  {}
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inversions
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [kind $inst]
      if {$kind eq "scan" && [[$iterm getMTerm] getName] eq "SI"} {
        lappend loads [list si $inst $inversions]
      } elseif {$kind in {buffer inverter}} {
        lappend queue [list [[$inst findITerm Y] getNet] \
                         [expr {$inversions + ($kind eq "inverter")}]]
      }
    }
  }
  return $loads
}

# Flip-flop that drives a net through buffers and inverters, or NULL
proc ::check::source_flop {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    lassign [driver $net] what object
    if {$what ne "iterm"} {
      return NULL
    }
    set inst [$object getInst]
    if {[kind $inst] in {scan plain}} {
      return $inst
    }
    if {[kind $inst] ni {buffer inverter}} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# ==============================================================================
# Databases
# ==============================================================================

# Settings come from the environment that the flow exports to its run target,
# and ZVT_ODB may name a database other than the placed one.
set results_dir ""
set database    ""
::check::item database {
  set results_dir [::check::setting RESULTS_DIR]
  set database    [file join $results_dir 3_place.odb]
  if {[info exists ::env(ZVT_ODB)] && $::env(ZVT_ODB) ne ""} {
    set database $::env(ZVT_ODB)
  }
  if {![file exists $database]} {
    error "no file $database"
  }
  read_db $database
  ::check::line PASS database $database
}
if {$::check::failed > 0} {
  puts "check_floorplan: no database, nothing checked"
  exit 1
}

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}

# ==============================================================================
# Utilization
# ==============================================================================

# Cell area of the netlist that placement starts from, scan flops, tie cells
# and SRAMs included, over the core area. A miss listed in signoff/pending at
# this figure is open.
::check::item utilization {
  set floorplan_file [file join $results_dir 2_floorplan.odb]
  if {![file exists $floorplan_file]} {
    error "no file $floorplan_file"
  }
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $floorplan_file
  set floorplan_block [[$floorplan_db getChip] getBlock]
  set cell_area 0.0
  foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    set class  [$master getType]
    if {$class in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $class]} {
      continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  set floorplan_dbu [$floorplan_block getDbUnitsPerMicron]
  set dbu           [$block getDbUnitsPerMicron]
  set cell_area [expr {$cell_area / $floorplan_dbu / $floorplan_dbu}]
  set core_area [expr {double([$core dx]) / $dbu * [$core dy] / $dbu}]
  set percent   [expr {100.0 * $cell_area / $core_area}]
  set met       [expr {abs($percent - $target_utilization) <= $utilization_margin}]
  set status    [pending_status utilization $met [format "%.1f%%" $percent]]
  set figure    [format "%.1f%% (%.0f um2 of cells over %.0f um2 of core, target %.0f%% +- %.1f)" \
                   $percent $cell_area $core_area $target_utilization $utilization_margin]
  if {$status eq "OPEN"} {
    append figure ", listed in signoff/pending"
  } elseif {$status eq "FAIL" && [pending_figure utilization] ne ""} {
    append figure ", signoff/pending lists [pending_figure utilization]"
  }
  ::check::line $status utilization $figure
  odb::dbDatabase_destroy $floorplan_db
}

# ==============================================================================
# Keep-outs
# ==============================================================================

# No row and no cell within the flow's row halo of an SRAM. Cells are counted
# on their legal sites only: after global placement (CI's database) they stand
# off the rows, partly over the halos, until legalization.
::check::item keepout {
  set dbu    [$block getDbUnitsPerMicron]
  set halo_x [expr {round([::check::setting MACRO_ROWS_HALO_X] * $dbu)}]
  set halo_y [expr {round([::check::setting MACRO_ROWS_HALO_Y] * $dbu)}]
  if {$halo_x <= 0 || $halo_y <= 0} {
    error "row halo of [::check::um $halo_x] x [::check::um $halo_y] um"
  }
  if {[llength $srams] == 0} {
    error "no SRAM in the database"
  }
  set rows_y [dict create]
  foreach row [$block getRows] {
    dict set rows_y [lindex [$row getOrigin] 1] 1
  }
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  foreach sram $srams {
    set unlegalized 0
    set box  [$sram getBBox]
    set x_lo [expr {[$box xMin] - $halo_x}]
    set x_hi [expr {[$box xMax] + $halo_x}]
    set y_lo [expr {[$box yMin] - $halo_y}]
    set y_hi [expr {[$box yMax] + $halo_y}]
    set rows 0
    foreach row [$block getRows] {
      set area [$row getBBox]
      if {[$area xMax] > $x_lo && [$area xMin] < $x_hi && [$area yMax] > $y_lo && [$area yMin] < $y_hi} {
        incr rows
      }
    }
    set cells 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {![dict exists $rows_y $y] || ($x - [$core xMin]) % $site_width != 0} {
        incr unlegalized
        continue
      }
      set area [$inst getBBox]
      if {[$area xMax] > $x_lo && [$area xMin] < $x_hi && [$area yMax] > $y_lo && [$area yMin] < $y_hi} {
        incr cells
      }
    }
    ::check::line [expr {$rows + $cells == 0 ? "PASS" : "FAIL"}] keepout \
      "[$sram getName]: $rows rows, $cells cells within [::check::um $halo_x] x [::check::um $halo_y] um ($unlegalized cells off the sites not counted)"
  }
}

# ==============================================================================
# Pins
# ==============================================================================

# Edge of a port's pin: the die edge nearest its shapes' center
proc ::check::pin_side {bterm die} {
  set boxes 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      incr boxes
    }
  }
  if {$boxes == 0} {
    return [list none 0]
  }
  set distances [list north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}] \
                      east  [expr {[$die xMax] - $x}] west  [expr {$x - [$die xMin]}]]
  set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  return [list $side $x]
}

::check::item pin_sides {
  set wrong {}
  foreach {ports edge} [list $north_ports north $south_ports south] {
    foreach port $ports {
      set bterm [$block findBTerm $port]
      if {$bterm eq "NULL"} {
        lappend wrong "$port missing"
        continue
      }
      set side [lindex [::check::pin_side $bterm $die] 0]
      if {$side ne $edge} {
        lappend wrong "$port $side"
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}
        && [$bterm getName] ni $north_ports && [$bterm getName] ni $south_ports} {
      lappend wrong "[$bterm getName] not in the plan"
    }
  }
  set total [expr {[llength $north_ports] + [llength $south_ports]}]
  if {[llength $wrong] == 0} {
    ::check::line PASS pin_sides "[llength $north_ports] north, [llength $south_ports] south"
  } else {
    ::check::line FAIL pin_sides "[llength $wrong] of $total wrong, first: [join [lrange $wrong 0 4] {, }]"
  }
}

::check::item pin_order {
  set previous ""
  set previous_x ""
  set wrong {}
  foreach port $north_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "no port $port"
    }
    set x [lindex [::check::pin_side $bterm $die] 1]
    if {$previous ne "" && $x <= $previous_x} {
      lappend wrong "$port at [::check::um $x] not east of $previous at [::check::um $previous_x]"
    }
    set previous   $port
    set previous_x $x
  }
  if {[llength $wrong] == 0} {
    ::check::line PASS pin_order "[llength $north_ports] north pins from [lindex $north_ports 0] to [lindex $north_ports end], west to east"
  } else {
    ::check::line FAIL pin_order "[llength $wrong] out of order, first: [lindex $wrong 0]"
  }
}

# ==============================================================================
# SRAM orientation
# ==============================================================================

# Edge of an SRAM that holds its signal pins, after orientation
proc ::check::macro_pin_edge {inst} {
  set master [$inst getMaster]
  set width  [$master getWidth]
  set height [$master getHeight]
  set x_sum  0.0
  set y_sum  0.0
  set shapes 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0}]
        set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2.0}]
        incr shapes
      }
    }
  }
  set x [expr {$x_sum / $shapes}]
  set y [expr {$y_sum / $shapes}]
  switch [$inst getOrient] {
    R0    { set edges [list west $x east [expr {$width - $x}] south $y north [expr {$height - $y}]] }
    MY    { set edges [list east $x west [expr {$width - $x}] south $y north [expr {$height - $y}]] }
    MX    { set edges [list west $x east [expr {$width - $x}] north $y south [expr {$height - $y}]] }
    R180  { set edges [list east $x west [expr {$width - $x}] north $y south [expr {$height - $y}]] }
    default { return "turned" }
  }
  return [lindex [lsort -real -stride 2 -index 1 $edges] 0]
}

::check::item macro_orientation {
  set matched {}
  foreach {wrapper orient edge} $macro_plan {
    set found [lmap inst $srams {expr {[string match "*${wrapper}\[./\]*" [$inst getName]] ? $inst : [continue]}}]
    if {[llength $found] != 1} {
      ::check::line FAIL macro_orientation "$wrapper: [llength $found] SRAMs match"
      continue
    }
    set inst [lindex $found 0]
    lappend matched $inst
    set actual_orient [$inst getOrient]
    set actual_edge   [::check::macro_pin_edge $inst]
    set figure        "[$inst getName]: $actual_orient, pins $actual_edge (plan $orient, pins $edge)"
    ::check::line [expr {$actual_orient eq $orient && $actual_edge eq $edge ? "PASS" : "FAIL"}] \
      macro_orientation $figure
  }
  foreach inst $srams {
    if {$inst ni $matched} {
      ::check::line FAIL macro_orientation "[$inst getName]: not in the plan"
    }
  }
}

# ==============================================================================
# Scan chains
# ==============================================================================

array set clock_roots {}
set scan_flops  {}
set plain_flops {}
foreach inst [$block getInsts] {
  switch [::check::kind $inst] {
    scan  { lappend scan_flops $inst }
    plain { lappend plain_flops $inst }
  }
}

# Chains traced from scan_in to scan_out
set chains [dict create]
::check::item chains {
  foreach {index clock} $chain_clocks {
    set port "scan_in\[$index\]"
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      ::check::line FAIL chain "$index: no $port"
      continue
    }
    set net        [$bterm getNet]
    set flops      {}
    set clocks     {}
    set inversions 0
    set problem    ""
    while {$problem eq ""} {
      set loads [::check::scan_loads $net]
      set next  [lmap load $loads {expr {[lindex $load 0] eq "si" || [string match scan_out* [lindex $load 1]] ? $load : [continue]}}]
      if {[llength $next] != 1} {
        set problem "[llength $next] scan loads after [expr {[llength $flops] ? [[lindex $flops end] getName] : $port}]"
        break
      }
      lassign [lindex $next 0] what object path_inversions
      incr inversions $path_inversions
      if {$what eq "port"} {
        if {$object ne "scan_out\[$index\]"} {
          set problem "ends on $object"
        }
        break
      }
      if {$object in $flops} {
        set problem "loops at [$object getName]"
        break
      }
      lappend flops $object
      incr inversions
      set flop_clock [::check::root_port [[$object findITerm CLK] getNet] clock_roots]
      if {$flop_clock ni $clocks} {
        lappend clocks $flop_clock
      }
      set net [[$object findITerm QN] getNet]
    }
    if {$problem eq "" && $clocks ne [list $clock]} {
      set problem "clocked by [join $clocks {, }], planned $clock"
    }
    set figure "$index: [llength $flops] flops on [join $clocks {, }], inverts [expr {$inversions % 2 ? "yes" : "no"}]"
    if {$problem eq ""} {
      dict set chains $index $flops
      ::check::line PASS chain $figure
    } else {
      ::check::line FAIL chain "$figure, $problem"
    }
  }
}

::check::item chain_count {
  set planned [expr {[llength $chain_clocks] / 2}]
  ::check::line [expr {[dict size $chains] == $planned ? "PASS" : "FAIL"}] chain_count \
    "[dict size $chains] of $planned chains from scan_in to scan_out"
}

# Lengths of the chains on one clock within one flop of each other
::check::item chain_balance {
  set lengths {}
  foreach {index clock} $chain_clocks {
    if {$clock eq "clk" && [dict exists $chains $index]} {
      lappend lengths [llength [dict get $chains $index]]
    }
  }
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  ::check::line [expr {$spread <= 1 ? "PASS" : "FAIL"}] chain_balance \
    "clk chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
}

::check::item chain_coverage {
  set on_chain [dict create]
  dict for {index flops} $chains {
    foreach inst $flops {
      dict incr on_chain [$inst getName]
    }
  }
  set missing [lmap inst $scan_flops {expr {[dict exists $on_chain [$inst getName]] ? [continue] : [$inst getName]}}]
  set twice   [dict keys [dict filter $on_chain value {[2-9]*}]]
  set figure  "[dict size $on_chain] of [llength $scan_flops] scan flops on a chain"
  if {[llength $missing] + [llength $twice] == 0} {
    ::check::line PASS chain_coverage $figure
  } else {
    ::check::line FAIL chain_coverage "$figure, [llength $twice] twice, first missing: [lrange $missing 0 2]"
  }
}

# Every plain flop is a reset synchronizer stage, and every stage is plain
::check::item reset_stages {
  set stages 0
  set wrong  {}
  foreach inst [concat $plain_flops $scan_flops] {
    set is_stage 0
    foreach pattern $plain_stages {
      if {[string match $pattern [$inst getName]]} {
        set is_stage 1
      }
    }
    set plain [expr {[::check::kind $inst] eq "plain"}]
    if {$is_stage && $plain} {
      incr stages
    } elseif {$is_stage || $plain} {
      lappend wrong [$inst getName]
    }
  }
  if {$stages > 0 && [llength $wrong] == 0} {
    ::check::line PASS reset_stages "$stages synchronizer stages plain and off the chains, no other plain flop"
  } else {
    ::check::line FAIL reset_stages "$stages synchronizer stages, [llength $wrong] flops wrong, first: [lrange $wrong 0 2]"
  }
}

# A chain's last flop drives scan_out, so it must not be a synchronizer's first stage
::check::item chain_ends {
  set wrong {}
  dict for {index flops} $chains {
    set last   [lindex $flops end]
    set source [::check::source_flop [[$last findITerm D] getNet]]
    if {$source ne "NULL"} {
      set own_clock    [::check::root_port [[$last findITerm CLK] getNet] clock_roots]
      set source_clock [::check::root_port [[$source findITerm CLK] getNet] clock_roots]
      if {$own_clock ne $source_clock} {
        lappend wrong "$index ends on [$last getName], fed from $source_clock"
      }
    }
  }
  ::check::line [expr {[llength $wrong] == 0 ? "PASS" : "FAIL"}] chain_ends \
    [expr {[llength $wrong] == 0 ? "no chain ends on a synchronizer's first stage" : [join $wrong {; }]}]
}

::check::item scan_enable {
  array set enable_roots {}
  set wrong 0
  foreach inst $scan_flops {
    if {[::check::root_port [[$inst findITerm SE] getNet] enable_roots] ne "scan_en"} {
      incr wrong
    }
  }
  ::check::line [expr {$wrong == 0 ? "PASS" : "FAIL"}] scan_enable \
    "[expr {[llength $scan_flops] - $wrong}] of [llength $scan_flops] SE pins on scan_en"
}

# ==============================================================================
# Routing layers
# ==============================================================================

::check::item routing_layers {
  set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
  set setting   [::check::setting MAX_ROUTING_LAYER]
  set layer     [$tech findLayer $setting]
  if {$layer eq "NULL"} {
    error "MAX_ROUTING_LAYER $setting is no layer"
  }
  set figure "MAX_ROUTING_LAYER $setting"
  set status [expr {[$layer getRoutingLevel] <= $top_level ? "PASS" : "FAIL"}]

  # A global-routing script may set the layers again
  if {[info exists ::env(FASTROUTE_TCL)] && $::env(FASTROUTE_TCL) ne ""} {
    set file [open $::env(FASTROUTE_TCL)]
    set text [read $file]
    close $file
    set tops {}
    foreach {match top} [regexp -all -inline {set_routing_layers[^\n]*-(?:signal|clock)\s+\S+-(\S+)} $text] {
      lappend tops [subst -nocommands -nobackslashes $top]
    }
    foreach top [lsort -unique $tops] {
      append figure ", FASTROUTE_TCL to $top"
      if {[$tech findLayer $top] eq "NULL"} {
        error "FASTROUTE_TCL names no layer $top"
      }
      if {[[$tech findLayer $top] getRoutingLevel] > $top_level} {
        set status FAIL
      }
    }
  }

  set high {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          lappend high [$bterm getName]
        }
      }
    }
  }
  if {[llength $high] > 0} {
    set status FAIL
  }
  ::check::line $status routing_layers "$figure, [llength $high] signal pins above $top_signal_layer"
}

::check::item supply_pins {
  set figures {}
  set status  PASS
  set supplies 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      continue
    }
    incr supplies
    set on_layer 0
    set elsewhere 0
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $supply_layer} {
          incr on_layer
        } else {
          incr elsewhere
        }
      }
    }
    if {$on_layer == 0 || $elsewhere > 0} {
      set status FAIL
    }
    lappend figures "[$bterm getName] $on_layer on $supply_layer, $elsewhere elsewhere"
  }
  if {$supplies < 2} {
    set status FAIL
  }
  ::check::line $status supply_pins "$supplies supply ports: [join $figures {; }]"
}

# ==============================================================================
# Verdict
# ==============================================================================

puts "check_floorplan: $::check::passed passed, $::check::open open, $::check::failed failed"
exit [expr {$::check::failed > 0}]
