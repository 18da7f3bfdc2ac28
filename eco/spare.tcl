# ==============================================================================
# spare.tcl  Spare cell groups in the free sites of the routed block
# ==============================================================================

set zvt_eco_script [file normalize [info script]]
set zvt_eco_dir    [file dirname $zvt_eco_script]
source [file join $zvt_eco_dir eco_lib.tcl]
set ::zvt::eco::name spare

# Extraction alone, in a session of its own
if {[info exists ::env(ZVT_ECO_SPEF)]} {
  ::zvt::eco::extract_only
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc
set ::clock_tree_built 1
source [file join $zvt_eco_dir .. flow plan.tcl]

set block [ord::get_db_block]
set units [$block getDefUnits]

# ------------------------------------------------------------------------------
# Group contents and spacing
# ------------------------------------------------------------------------------

# Kind, master and count of one group; every input is tied low by the tie cell
set spare_mix {
  nand2   NAND2x1_ASAP7_75t_L    2
  nor2    NOR2x1_ASAP7_75t_L     2
  inv     INVx1_ASAP7_75t_L      2
  aoi21   AOI21x1_ASAP7_75t_L    1
  oai21   OAI21x1_ASAP7_75t_L    1
  ao21    AO21x1_ASAP7_75t_L     1
  xor2    XOR2x2_ASAP7_75t_L     1
  xnor2   XNOR2x2_ASAP7_75t_L    1
  buf     BUFx2_ASAP7_75t_L      1
  flop    SDFHx1_ASAP7_75t_L     2
}
set tie_master  TIELOx1_ASAP7_75t_L
set tie_pin     L

# Lattice pitch over the whole core, and the added centres of its squares in
# the control regions, in um
set lattice_um  26.0
# Groups are added at the farthest cell until every cell lies this close to
# a group centre
set reach_um    20.0
set max_groups  120
# Keep-out around each macro, as the floorplan's halo
set halo_um     2.0
# A group's cells stay within the first of these distances of its point that
# holds them all, in um
set spreads_um  {6.0 8.0 10.0}

set slice_sites $::env(ZVT_SLICE_SITES)

# ------------------------------------------------------------------------------
# Rows and their occupied intervals
# ------------------------------------------------------------------------------

# Row segments by y: rows are cut around the macros, so one y can hold several
set row_of_y [dict create]
foreach row [$block getRows] {
  dict lappend row_of_y [[$row getBBox] yMin] $row
}
set rows        [lsort -integer [dict keys $row_of_y]]
set row_height  [[[lindex [dict get $row_of_y [lindex $rows 0]] 0] getSite] getHeight]
set site_width  [[[lindex [dict get $row_of_y [lindex $rows 0]] 0] getSite] getWidth]

# Occupied intervals {x_low x_high} per row y, unsorted
set taken [dict create]

proc take_box {x_low y_low x_high y_high} {
  global taken row_height rows
  foreach y $rows {
    if {$y + $row_height > $y_low && $y < $y_high} {
      dict lappend taken $y [list $x_low $x_high]
    }
  }
}

proc take_row {y x_low x_high} {
  global taken
  dict lappend taken $y [list $x_low $x_high]
}

# Every placed cell but the fillers
set macros {}
foreach inst [$block getInsts] {
  if {[::zvt::eco::is_filler $inst]} {
    continue
  }
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set halo [expr {round($halo_um * $units)}]
    take_box [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
             [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  } elseif {[$box getDY] == $row_height} {
    take_row [$box yMin] [$box xMin] [$box xMax]
  } else {
    take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Scripted sites of the sliced registers, as the slice script wrote them
set channel [open $slice_sites r]
if {[gets $channel] ne "instance\tx_um\ty_um"} {
  ::zvt::eco::fail "unexpected header in $slice_sites"
}
set sliced 0
while {[gets $channel line] >= 0} {
  lassign [split $line \t] inst_name x_um y_um
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    ::zvt::eco::fail "no sliced register $inst_name"
  }
  set x [expr {round($x_um * $units)}]
  set y [expr {round($y_um * $units)}]
  take_box $x $y [expr {$x + [[$inst getMaster] getWidth]}] [expr {$y + $row_height}]
  incr sliced
}
close $channel
::zvt::eco::say "[llength $macros] macros with halos and $sliced sliced register sites kept out"

# Free intervals {x_low x_high origin} of the row segments at y
proc free_intervals {y} {
  global taken row_of_y
  set busy [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
  set free {}
  foreach row [dict get $row_of_y $y] {
    set box    [$row getBBox]
    set origin [$box xMin]
    set start  $origin
    foreach interval $busy {
      lassign $interval x_low x_high
      if {$x_high <= $start || $x_low >= [$box xMax]} {
        continue
      }
      if {$x_low > $start} {
        lappend free [list $start $x_low $origin]
      }
      set start [expr {max($start, $x_high)}]
    }
    if {$start < [$box xMax]} {
      lappend free [list $start [$box xMax] $origin]
    }
  }
  return $free
}

# ------------------------------------------------------------------------------
# Placement of one group
# ------------------------------------------------------------------------------

# Site-aligned x nearest x_want in a free interval that holds the width, or
# empty
proc fit_in_row {y width x_want} {
  global site_width
  set best {}
  foreach interval [free_intervals $y] {
    lassign $interval x_low x_high origin
    if {$x_high - $x_low < $width} {
      continue
    }
    set x [expr {min(max($x_want, $x_low), $x_high - $width)}]
    set x [expr {$origin + (($x - $origin) / $site_width) * $site_width}]
    if {$x < $x_low} {
      incr x $site_width
    }
    if {$x + $width > $x_high} {
      continue
    }
    if {$best eq "" || abs($x - $x_want) < abs($best - $x_want)} {
      set best $x
    }
  }
  return $best
}

# Nearest free place for a cell of the given width to the point, searched in
# the rows within the spread: {x y} or empty
proc nearest_place {width x_want y_want spread_um} {
  global rows row_height units
  set reach [expr {round($spread_um * $units)}]
  set best  {}
  set cost  {}
  foreach y $rows {
    set dy [expr {$y + $row_height / 2 - $y_want}]
    if {abs($dy) > $reach} {
      continue
    }
    set x [fit_in_row $y $width [expr {$x_want - $width / 2}]]
    if {$x eq ""} {
      continue
    }
    set dx [expr {$x + $width / 2 - $x_want}]
    set distance [expr {hypot($dx, $dy)}]
    if {$distance <= $reach && ($cost eq "" || $distance < $cost)} {
      set best [list $x $y]
      set cost $distance
    }
  }
  return $best
}

# Cells of group number g around the point, widest first; returns the group's
# centre {x y}, or empty if the spread has no room for all of them
proc place_group {g x_want y_want} {
  global spreads_um
  global spare_mix tie_master tie_pin row_of_y taken
  set cells [list [list tie $tie_master]]
  foreach {kind master count} $spare_mix {
    for {set i 0} {$i < $count} {incr i} {
      lappend cells [list $kind$i $master]
    }
  }
  set db [ord::get_db]
  set cells [lsort -decreasing -integer -index 2 \
               [lmap cell $cells {list {*}$cell [[$db findMaster [lindex $cell 1]] getWidth]}]]

  set saved $taken
  foreach spread_um $spreads_um {
    set places {}
    foreach cell $cells {
      lassign $cell kind master width
      set place [nearest_place $width $x_want $y_want $spread_um]
      if {$place eq ""} {
        break
      }
      lassign $place x y
      take_row $y $x [expr {$x + $width}]
      lappend places [list $kind $master $x $y]
    }
    if {[llength $places] == [llength $cells]} {
      break
    }
    set taken $saved
  }
  if {[llength $places] < [llength $cells]} {
    return {}
  }

  set prefix [format spare_g%02d $g]
  set tie_net [::zvt::eco::make_net ${prefix}_tie_lo]
  set x_low 1e12; set x_high -1e12; set y_low 1e12; set y_high -1e12
  foreach place $places {
    lassign $place kind master x y
    set orient [[lindex [dict get $row_of_y $y] 0] getOrient]
    set inst [::zvt::eco::make_inst ${prefix}_$kind $master $x $y $orient]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {$kind eq "tie" && [[$iterm getMTerm] getName] eq $tie_pin} {
        $iterm connect $tie_net
      } elseif {$kind ne "tie" && [$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    set box [$inst getBBox]
    set x_low  [expr {min($x_low, [$box xMin])}]
    set x_high [expr {max($x_high, [$box xMax])}]
    set y_low  [expr {min($y_low, [$box yMin])}]
    set y_high [expr {max($y_high, [$box yMax])}]
  }
  return [list [expr {($x_low + $x_high) / 2}] [expr {($y_low + $y_high) / 2}]]
}

# ------------------------------------------------------------------------------
# Group points
# ------------------------------------------------------------------------------

lassign [::zvt::core_box] core_lx core_ly core_ux core_uy

# Regions of the south band in real x, and the top of the SRAM row
set band_x {}
set planned 0.0
foreach region $::zvt::south_band {
  set width [lindex $region 1]
  lappend band_x [list [lindex $region 0] [::zvt::south_x $planned] [::zvt::south_x [expr {$planned + $width}]]]
  set planned [expr {$planned + $width}]
}
set sram_top 0.0
foreach inst $macros {
  set sram_top [expr {max($sram_top, [ord::dbu_to_microns [[$inst getBBox] yMax]])}]
}
# Follower channel and back end: the fifth and tenth regions of the band
set control_x [list [lrange [lindex $band_x 4] 1 2] [lrange [lindex $band_x 9] 1 2]]

proc in_control {x y} {
  global sram_top control_x
  if {$y > $sram_top} {
    return 1
  }
  foreach span $control_x {
    lassign $span low high
    if {$x >= $low && $x <= $high} {
      return 1
    }
  }
  return 0
}

proc in_macro {x y} {
  global macros halo_um
  foreach inst $macros {
    set box [$inst getBBox]
    if {$x > [ord::dbu_to_microns [$box xMin]] - $halo_um && $x < [ord::dbu_to_microns [$box xMax]] + $halo_um &&
        $y > [ord::dbu_to_microns [$box yMin]] - $halo_um && $y < [ord::dbu_to_microns [$box yMax]] + $halo_um} {
      return 1
    }
  }
  return 0
}

set points {}
set half [expr {$lattice_um / 2}]
for {set y [expr {$core_ly + $half}]} {$y < $core_uy} {set y [expr {$y + $lattice_um}]} {
  for {set x [expr {$core_lx + $half}]} {$x < $core_ux} {set x [expr {$x + $lattice_um}]} {
    lappend points [list $x $y lattice]
    set x_centre [expr {$x + $half}]
    set y_centre [expr {$y + $half}]
    if {$x_centre < $core_ux && $y_centre < $core_uy && [in_control $x_centre $y_centre]} {
      lappend points [list $x_centre $y_centre control]
    }
  }
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

set before  [::zvt::eco::snapshot]
set groups  {}
set skipped 0
set crowded 0
foreach point $points {
  lassign $point x y kind
  if {[in_macro $x $y]} {
    incr skipped
    continue
  }
  set centre [place_group [llength $groups] [expr {round($x * $units)}] [expr {round($y * $units)}]]
  if {$centre eq ""} {
    ::zvt::eco::say "no room for a group within [lindex $spreads_um end] um of ($x, $y), point left out"
    incr crowded
    continue
  }
  lappend groups [list {*}$centre $kind]
}
::zvt::eco::say "[llength $groups] groups on the lattice, $skipped points inside macro halos, $crowded without room"

# Centres of the standard cells of the release
set centres {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [::zvt::eco::is_filler $inst] || [string match TAPCELL* [$master getName]] ||
      [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Farthest cell from every group, with its distance in um
proc farthest {} {
  global centres groups units
  set worst -1.0
  set worst_at {}
  foreach centre $centres {
    lassign $centre x y
    set near 1e12
    foreach group $groups {
      set near [expr {min($near, hypot($x - [lindex $group 0], $y - [lindex $group 1]))}]
    }
    if {$near > $worst} {
      set worst $near
      set worst_at $centre
    }
  }
  return [list [expr {$worst / $units}] {*}$worst_at]
}

# Groups at the farthest cell until every cell is within reach
while 1 {
  lassign [farthest] distance x y
  if {$distance <= $reach_um} {
    break
  }
  if {[llength $groups] >= $max_groups} {
    ::zvt::eco::fail "$max_groups groups and a cell still [format %.1f $distance] um from the nearest"
  }
  set centre [place_group [llength $groups] $x $y]
  if {$centre eq ""} {
    ::zvt::eco::fail "no room for a group within [lindex $spreads_um end] um of the cell at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
  }
  lappend groups [list {*}$centre reach]
  ::zvt::eco::say [format "group %d added for a cell %.1f um from the nearest group" [expr {[llength $groups] - 1}] $distance]
}
lassign [farthest] distance
::zvt::eco::say [format "%d groups, farthest standard cell %.2f um from a group centre" [llength $groups] $distance]

foreach group $groups g [lsearch -all $groups *] {
  lassign $group x y kind
  puts [format "spare group %3d  %-8s at (%7.2f, %7.2f)" $g $kind [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# ------------------------------------------------------------------------------
# Fillers out, new cells legalized, fillers back
# ------------------------------------------------------------------------------

set spares [::zvt::eco::changed $before]
set spare_rows [dict create]
foreach spare $spares {
  set box [$spare getBBox]
  dict lappend spare_rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set removed 0
foreach inst [$block getInsts] {
  if {![::zvt::eco::is_filler $inst]} {
    continue
  }
  set box [$inst getBBox]
  if {![dict exists $spare_rows [$box yMin]]} {
    continue
  }
  foreach interval [dict get $spare_rows [$box yMin]] {
    lassign $interval x_low x_high
    if {[$box xMax] > $x_low && [$box xMin] < $x_high} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
::zvt::eco::say "[llength $spares] cells added, $removed fillers under them removed"

set placed [::zvt::eco::snapshot]
::zvt::eco::legalize $spares
set moved [::zvt::eco::changed $placed]
if {[llength $moved] > 0} {
  ::zvt::eco::fail "legalization moved [llength $moved] cells, first [[lindex $moved 0] getName]"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set counts [dict create]
foreach inst $spares {
  dict incr counts [[$inst getMaster] getName]
}
dict for {master count} $counts {
  puts [format "spare cells %-24s %4d" $master $count]
}

orfs_write_db $::env(RESULTS_DIR)/5_spare_placed.odb

# ------------------------------------------------------------------------------
# Tie nets routed, every other wire kept
# ------------------------------------------------------------------------------

source $::env(FASTROUTE_TCL)
foreach {layer adjust} $::env(ZVT_GRT_ADJUST) {
  set_global_routing_layer_adjustment $layer $adjust
}
::zvt::eco::route_changed $spares

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

::zvt::eco::extract $zvt_eco_script [file join $::env(RESULTS_DIR) 5_route.odb] 5_spare_after
if {[::zvt::eco::report after]} {
  ::zvt::eco::fail "setup or hold missed after the spare cells were added"
}
