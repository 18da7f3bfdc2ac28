# ==============================================================================
# spare_coverage.tcl  Spare cell groups, their ties and their reach
# ==============================================================================

set limit_um 20.0
set halo_um  2.0
set database build/spare/flow/results/asap7/zvt/base/6_final.odb
set sites    build/flow/results/asap7/zvt/base/slice_sites.tsv
if {[info exists ::env(ZVT_ODB)] && $::env(ZVT_ODB) ne ""} {
  set database $::env(ZVT_ODB)
}
if {[info exists ::env(ZVT_SLICE_SITES)] && $::env(ZVT_SLICE_SITES) ne ""} {
  set sites $::env(ZVT_SLICE_SITES)
}

# Cells of a complete group
set mix [dict create \
  NAND2x1_ASAP7_75t_L   2 \
  NOR2x1_ASAP7_75t_L    2 \
  INVx1_ASAP7_75t_L     2 \
  AOI21x1_ASAP7_75t_L   1 \
  OAI21x1_ASAP7_75t_L   1 \
  AO21x1_ASAP7_75t_L    1 \
  XOR2x2_ASAP7_75t_L    1 \
  XNOR2x2_ASAP7_75t_L   1 \
  BUFx2_ASAP7_75t_L     1 \
  SDFHx1_ASAP7_75t_L    2 \
  TIELOx1_ASAP7_75t_L   1 \
]
set tie_master TIELOx1_ASAP7_75t_L
set tie_pin    L

# Taps, fillers, decaps and end caps carry no logic and need no spare nearby
set physical {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST
              ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}

proc verdict {status item figure} {
  puts [format "%-4s  %-14s  %s" $status $item $figure]
  if {$status ne "PASS"} {
    exit 1
  }
}

# One line per item. The first item to fail gives the verdict its reason.
set failures {}
proc item {status name figure} {
  puts [format "%-4s  %-14s  %s" $status $name $figure]
  if {$status ne "PASS"} {
    lappend ::failures [list $name $figure]
  }
}

proc detail {text} {
  puts "      $text"
}

# Nets on the signal outputs of a cell
proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Distance from a point to the nearest of a flat list of centres
proc nearest {centres x y} {
  set best Inf
  foreach {cx cy} $centres {
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {$distance < $best} {
      set best $distance
    }
  }
  return $best
}

# Inputs
foreach file [list $database $sites] {
  if {![file exists $file]} {
    verdict FAIL spare_coverage "no file $file"
  }
}
if {[catch {read_db $database} message]} {
  verdict FAIL spare_coverage "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  verdict FAIL spare_coverage "no block in $database"
}

set channel [open $sites r]
set header  [gets $channel]
if {$header ne "instance\tx_um\ty_um"} {
  verdict FAIL spare_coverage "unexpected header in $sites: $header"
}
set slice_sites {}
while {[gets $channel line] >= 0} {
  if {$line eq ""} {
    continue
  }
  set fields [split $line \t]
  lassign $fields name x y
  if {[llength $fields] != 3 || ![string is double -strict $x] || ![string is double -strict $y]} {
    verdict FAIL spare_coverage "unreadable line in $sites: $line"
  }
  lappend slice_sites $fields
}
close $channel
if {[llength $slice_sites] == 0} {
  verdict FAIL spare_coverage "no sites in $sites"
}

# ==============================================================================
# Groups
# ==============================================================================

set groups   [dict create]
set spares   {}
set misnamed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_g([0-9]{2,})_} $name -> number]} {
    dict lappend groups $number $inst
    lappend spares $inst
    set is_spare($name) 1
  } elseif {[string match spare_* $name]} {
    lappend misnamed $name
  }
}
if {[llength $spares] == 0} {
  verdict FAIL spare_coverage "no spare cells (spare_g<NN>_*) in $database"
}

# Mix of each group
set complete   {}
set incomplete {}
foreach number [lsort -dictionary [dict keys $groups]] {
  set counts [dict create]
  foreach inst [dict get $groups $number] {
    dict incr counts [[$inst getMaster] getName]
  }
  set faults {}
  dict for {master wanted} $mix {
    set found [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
    if {$found != $wanted} {
      lappend faults "$found of $wanted $master"
    }
  }
  dict for {master found} $counts {
    if {![dict exists $mix $master]} {
      lappend faults "$found $master outside the mix"
    }
  }
  set tie [$block findInst spare_g${number}_tie]
  if {$tie eq "NULL" || [[$tie getMaster] getName] ne $tie_master} {
    lappend faults "no $tie_master named spare_g${number}_tie"
  }
  if {[llength $faults] == 0} {
    lappend complete $number
  } else {
    lappend incomplete "g$number: [join $faults {, }]"
  }
}

# Numbers left out of the run from the lowest to the highest are shown, not failed
set numbers [lsort -integer [lmap number [dict keys $groups] {scan $number %d}]]
set absent  {}
for {set number [lindex $numbers 0]} {$number < [lindex $numbers end]} {incr number} {
  if {$number ni $numbers} {
    lappend absent [format g%02d $number]
  }
}
set span [format "numbers g%02d to g%02d" [lindex $numbers 0] [lindex $numbers end]]
if {[llength $absent] > 0} {
  append span ", absent [join $absent { }]"
}

foreach line [lrange $incomplete 0 9] {
  detail $line
}
foreach name [lrange $misnamed 0 9] {
  detail "misnamed $name"
}
if {[llength $incomplete] == 0 && [llength $misnamed] == 0} {
  item PASS groups "[llength $complete] complete groups, [llength $spares] spares, $span"
} else {
  item FAIL groups "[llength $incomplete] of [dict size $groups] groups incomplete,\
    [llength $misnamed] misnamed spare_* cells, $span"
}

# ==============================================================================
# Coverage
# ==============================================================================

set centres {}
foreach number $complete {
  set boxes [lmap inst [dict get $groups $number] {$inst getBBox}]
  set x_min [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set x_max [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y_min [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set y_max [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  lappend centres [ord::dbu_to_microns [expr {($x_min + $x_max) / 2}]] \
                  [ord::dbu_to_microns [expr {($y_min + $y_max) / 2}]]
}

set cells    0
set beyond   {}
set unplaced {}
set worst    0.0
set worst_at "none"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[info exists is_spare([$inst getName])] || [$master isBlock] || [$master getType] in $physical
      || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  incr cells
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
    continue
  }
  set box      [$inst getBBox]
  set x        [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set distance [nearest $centres $x $y]
  if {$distance > $worst} {
    set worst    $distance
    set worst_at [format "%s at %.2f %.2f" [$inst getName] $x $y]
  }
  if {$distance > $limit_um} {
    lappend beyond [list [$inst getName] $distance $x $y]
  }
}

foreach entry [lrange [lsort -real -decreasing -index 1 $beyond] 0 9] {
  lassign $entry name distance x y
  detail [format "%7.2f um  %s at %.2f %.2f" $distance $name $x $y]
}
foreach name [lrange $unplaced 0 9] {
  detail "unplaced $name"
}
set figure [format "%d of %d cells beyond %.1f um of %d complete groups, worst %.2f um (%s)" \
  [llength $beyond] $cells $limit_um [llength $complete] $worst $worst_at]
if {[llength $unplaced] > 0} {
  append figure ", [llength $unplaced] unplaced"
}
if {$cells == 0} {
  item FAIL coverage "no standard cells to cover"
} elseif {[llength $complete] == 0} {
  item FAIL coverage "no complete group to cover $cells cells"
} elseif {[llength $beyond] == 0 && [llength $unplaced] == 0} {
  item PASS coverage $figure
} else {
  item FAIL coverage $figure
}

# ==============================================================================
# Ties and open outputs
# ==============================================================================

set inputs     0
set off_tie    {}
set tie_extra  {}
set outputs    0
set driving    {}
foreach number [lsort -dictionary [dict keys $groups]] {
  set tie     [$block findInst spare_g${number}_tie]
  set tie_net NULL
  if {$tie ne "NULL" && [$tie findITerm $tie_pin] ne "NULL"} {
    set tie_net [[$tie findITerm $tie_pin] getNet]
  }
  set group_inputs {}
  foreach inst [dict get $groups $number] {
    if {$inst eq $tie} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        incr inputs
        lappend group_inputs $pin
        if {$tie_net eq "NULL" || $net ne $tie_net} {
          lappend off_tie "$pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
        }
      } elseif {[$iterm isOutputSignal]} {
        incr outputs
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
          lappend driving "$pin drives [$net getName]"
        }
      }
    }
  }

  # The tie net holds the tie output and this group's spare inputs alone
  if {$tie_net eq "NULL"} {
    lappend tie_extra "g$number: no tie net"
    continue
  }
  set others {}
  foreach iterm [$tie_net getITerms] {
    set inst [$iterm getInst]
    set pin  "[$inst getName]/[[$iterm getMTerm] getName]"
    if {$pin ni $group_inputs && !($inst eq $tie && [[$iterm getMTerm] getName] eq $tie_pin)} {
      lappend others $pin
    }
  }
  foreach bterm [$tie_net getBTerms] {
    lappend others "port [$bterm getName]"
  }
  if {[llength $others] > 0} {
    lappend tie_extra "g$number: [$tie_net getName] also reaches [join [lrange $others 0 4] {, }]"
  }
}

foreach line [concat [lrange $off_tie 0 9] [lrange $tie_extra 0 9]] {
  detail $line
}
set figure "[llength $off_tie] of $inputs spare inputs off their own tie net,\
  [llength $tie_extra] tie nets with other pins or none"
item [expr {[llength $off_tie] == 0 && [llength $tie_extra] == 0 ? "PASS" : "FAIL"}] ties $figure

foreach line [lrange $driving 0 9] {
  detail $line
}
item [expr {[llength $driving] == 0 ? "PASS" : "FAIL"}] outputs \
  "[llength $driving] of $outputs spare outputs connected to another pin or port"

# ==============================================================================
# Scan chains
# ==============================================================================

# A chain runs from SI to QN, and on through single-input cells (buffers,
# inverters) to the next SI
set chains       0
set open_ports   {}
set flops        0
set in_chain     {}
set single_input [dict create]
foreach port [$block getBTerms] {
  if {![string match scan_in* [$port getName]]} {
    continue
  }
  if {[$port getNet] eq "NULL"} {
    lappend open_ports [$port getName]
    continue
  }
  incr chains
  set queue [list [$port getNet]]
  array unset visited
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[info exists visited([$net getId])]} {
      continue
    }
    set visited([$net getId]) 1
    foreach iterm [$net getITerms] {
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[info exists is_spare([$inst getName])]} {
        lappend in_chain "[$inst getName]/[[$iterm getMTerm] getName] on [$port getName]"
      }
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match SDFH* [$master getName]]} {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          incr flops
          lappend queue {*}[output_nets $inst]
        }
        continue
      }
      if {![dict exists $single_input [$master getName]]} {
        set count 0
        foreach mterm [$master getMTerms] {
          if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
            incr count
          }
        }
        dict set single_input [$master getName] [expr {$count == 1}]
      }
      if {[dict get $single_input [$master getName]]} {
        lappend queue {*}[output_nets $inst]
      }
    }
  }
}

foreach line [lrange $in_chain 0 9] {
  detail "in a chain: $line"
}
foreach name $open_ports {
  detail "no net on $name"
}
set figure "$chains chains traced, $flops scan flops reached, [llength $in_chain] spare pins reached"
if {[llength $open_ports] > 0} {
  append figure ", [llength $open_ports] scan_in ports without a net"
}
if {$chains == 0 || $flops == 0 || [llength $in_chain] > 0 || [llength $open_ports] > 0} {
  item FAIL scan_chains $figure
} else {
  item PASS scan_chains $figure
}

# ==============================================================================
# Clock tree
# ==============================================================================

# Through every combinational cell and a clock gate's CLK to GCLK, up to the
# clock pins of flops and macros
set sinks    0
set on_clock {}
set queue    {}
foreach name {clk ring_clk} {
  set port [$block findBTerm $name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    verdict FAIL spare_coverage "no clock port $name with a net"
  }
  lappend queue [$port getNet]
}
array unset visited
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {[info exists visited([$net getId])]} {
    continue
  }
  set visited([$net getId]) 1
  foreach iterm [$net getITerms] {
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set pin    [[$iterm getMTerm] getName]
    if {[info exists is_spare([$inst getName])]} {
      lappend on_clock "[$inst getName]/$pin on [$net getName]"
    }
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match ICG* [$master getName]]} {
      if {$pin eq "CLK"} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
          lappend queue $gated
        }
      }
    } elseif {[$master isBlock] || [$master isSequential] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      incr sinks
    } else {
      lappend queue {*}[output_nets $inst]
    }
  }
}

foreach line [lrange $on_clock 0 9] {
  detail "on the clock tree: $line"
}
set figure "$sinks sinks reached from clk and ring_clk, [llength $on_clock] spare pins reached"
if {$sinks == 0 || [llength $on_clock] > 0} {
  item FAIL clock_tree $figure
} else {
  item PASS clock_tree $figure
}

# ==============================================================================
# Placement
# ==============================================================================

# Keep-out boxes: macro halos, then the footprints of the sliced registers' sites
set halo      [ord::microns_to_dbu $halo_um]
set keep_outs {}
set macros    0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_outs [list "halo of [$inst getName]" [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                         [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    incr macros
  }
}

set rows [$block getRows]
if {[llength $rows] == 0} {
  verdict FAIL spare_coverage "no rows in $database"
}
set row_height [[[lindex $rows 0] getSite] getHeight]
set missing    {}
foreach entry $slice_sites {
  lassign $entry name x_site y_site
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend missing $name
    continue
  }
  set x [ord::microns_to_dbu $x_site]
  set y [ord::microns_to_dbu $y_site]
  lappend keep_outs [list "site of $name" $x $y [expr {$x + [[$inst getMaster] getWidth]}] [expr {$y + $row_height}]]
}

set overlaps {}
set loose    {}
foreach inst $spares {
  if {![$inst isPlaced]} {
    lappend loose [$inst getName]
    continue
  }
  set box    [$inst getBBox]
  set left   [$box xMin]
  set bottom [$box yMin]
  set right  [$box xMax]
  set top    [$box yMax]
  foreach keep_out $keep_outs {
    lassign $keep_out what x_min y_min x_max y_max
    if {$left < $x_max && $x_min < $right && $bottom < $y_max && $y_min < $top} {
      lappend overlaps "[$inst getName] on $what"
    }
  }
}

foreach line [lrange $overlaps 0 9] {
  detail $line
}
foreach name [lrange $missing 0 9] {
  detail "site of a missing register $name"
}
foreach name [lrange $loose 0 9] {
  detail "unplaced $name"
}
set figure [format "%d spares on keep-outs (%d macro halos of %.1f um, %d slice sites), %d unplaced, %d sites without a register" \
  [llength $overlaps] $macros $halo_um [expr {[llength $slice_sites] - [llength $missing]}] [llength $loose] [llength $missing]]
item [expr {[llength $overlaps] + [llength $loose] + [llength $missing] == 0 ? "PASS" : "FAIL"}] placement $figure

# ==============================================================================
# Verdict
# ==============================================================================

if {[llength $failures] > 0} {
  set reason [join [lindex $failures 0] ": "]
  if {[llength $failures] > 1} {
    append reason " (also failed: [join [lmap failure [lrange $failures 1 end] {lindex $failure 0}] {, }])"
  }
  verdict FAIL spare_coverage $reason
}
verdict PASS spare_coverage [format "%d groups, %d spares, worst cell %.2f um from a group (limit %.1f um), %d chains and %d clock sinks clear" \
  [llength $complete] [llength $spares] $worst $limit_um $chains $sinks]
