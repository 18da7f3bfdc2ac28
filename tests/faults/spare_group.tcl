# deliberate test fault: one spare group removed
# ==============================================================================
# spare_group.tcl  Database copy without one spare group
# ==============================================================================

set limit_um 20.0
set physical {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST
              ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}

read_db $::env(ZVT_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Nearest group centre and the distance to the next one
proc two_nearest {centres x y} {
  set first  ""
  set best   Inf
  set second Inf
  foreach {number cx cy} $centres {
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {$distance < $best} {
      set second $best
      set best   $distance
      set first  $number
    } elseif {$distance < $second} {
      set second $distance
    }
  }
  return [list $first $second]
}

# Group centres
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_g([0-9]{2,})_} [$inst getName] -> number]} {
    dict lappend groups $number $inst
  }
}
if {[dict size $groups] < 2} {
  error "spare_group fault: [dict size $groups] spare groups in $::env(ZVT_ODB), two or more needed"
}
set centres {}
dict for {number members} $groups {
  set boxes [lmap inst $members {$inst getBBox}]
  set x_min [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set x_max [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y_min [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set y_max [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  lappend centres $number [expr {($x_min + $x_max) / (2.0 * $dbu)}] [expr {($y_min + $y_max) / (2.0 * $dbu)}]
}

# The group that alone covers the most cells is removed. A layout in which
# every cell has two groups in reach has no such group, and the fault stops.
set alone [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^spare_g[0-9]{2,}_} [$inst getName]] || [$master isBlock] || [$master getType] in $physical
      || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  lassign [two_nearest $centres [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}] \
                                [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]] number second
  if {$second > $limit_um} {
    dict incr alone $number
  }
}
if {[dict size $alone] == 0} {
  error "spare_group fault: every cell has two spare groups within $limit_um um, no single group to remove"
}
set removed ""
set covered 0
dict for {number count} $alone {
  if {$count > $covered} {
    set removed $number
    set covered $count
  }
}

# Group and its nets
set members [dict get $groups $removed]
set nets    {}
foreach inst $members {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && $net ni $nets} {
      lappend nets $net
    }
  }
}
foreach inst $members {
  odb::dbInst_destroy $inst
}
set emptied 0
foreach net $nets {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr emptied
  }
}

write_db $::env(ZVT_FAULT_ODB)
puts "faulted: spare_g$removed removed ([llength $members] cells, $emptied nets), $covered cells had no other\
 group within $limit_um um, in $::env(ZVT_FAULT_ODB)"
