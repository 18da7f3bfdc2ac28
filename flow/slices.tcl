# ==============================================================================
# slices.tcl  Window and fit registers as bit columns
# ==============================================================================

# Each column stands under one cl_data pin and runs south from the core's top
# row. Cluster bits 0 to 21 (time, then pad) carry the input pipeline, the
# probe and the 48 window entries, collecting beside searched. The fit
# accumulators follow, bit i under cl_data[22 + i].
#
# Sliced registers are FIRM, so the placers work around them, but the resizer
# still sizes them in place. Registers that drive many loads (the input
# pipeline, the probe and the accumulators) therefore take every other row,
# alternating between neighbouring columns, so each has room to grow sideways.
# A window entry takes three rows, the third left free across all columns:
# with two, the window columns filled their rows completely, and the clock and
# hold buffers of the tree stage found no site there (DPL-0036).
# A stage that resizes runs ::zvt::slices::repack before detailed
# placement, which shifts a widened register to the nearest free site.

namespace eval ::zvt::slices {
  variable entries       48
  variable window_bits   22
  variable time_bits     14
  variable fit_patterns  {u_fitter.sum_*}
  variable fit_first_pin 22
  variable max_shift     4.0
  variable entry_rows    3
}

# {name row} of window column b, rows counted from the top
proc ::zvt::slices::window_column {bit} {
  variable entries
  variable entry_rows
  variable time_bits
  set probe [expr {$bit < $time_bits ? "u_search.probe_time\[$bit\]" : "u_search.probe_pad\[[expr {$bit - $time_bits}]\]"}]
  set wide  [list "u_input.port_data\[$bit\]" "u_input.skid_entry0\[$bit\]" \
                  "u_input.skid_entry1\[$bit\]" "u_input.accept_word\[$bit\]" $probe]
  set column {}
  set row    [expr {$bit % 2}]
  foreach name $wide {
    lappend column [list $name $row]
    incr row 2
  }
  set row [expr {2 * [llength $wide]}]
  for {set entry 0} {$entry < $entries} {incr entry} {
    lappend column [list "u_window.g_entry\[$entry\].collecting\[$bit\]" $row]
    lappend column [list "u_window.g_entry\[$entry\].searched\[$bit\]" [expr {$row + 1}]]
    incr row $entry_rows
  }
  return $column
}

# {name row} of fit column i, from the accumulator registers found
proc ::zvt::slices::fit_column {bit names} {
  set column {}
  set row    [expr {$bit % 2}]
  foreach name [lsort -dictionary $names] {
    lappend column [list $name $row]
    incr row 2
  }
  return $column
}

# Registers by their RTL name: without the escapes of the database and the
# suffix that synthesis appends to a flop
proc ::zvt::slices::register_map {block} {
  set registers {}
  foreach inst [$block getInsts] {
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      set name [string map {\\ ""} [$inst getName]]
      regsub {\$_[A-Z0-9_]+_$} $name "" name
      dict set registers $name $inst
    }
  }
  return $registers
}

# Centre of a placed pin
proc ::zvt::slices::pin_x {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    utl::error FLW 945 "slices: pin $name is not placed"
  }
  set box [$bterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Every sliced register with its column centre and row: {inst x row}
proc ::zvt::slices::targets {block} {
  variable window_bits
  variable fit_patterns
  variable fit_first_pin

  set registers [register_map $block]
  set targets   {}

  # Window columns
  for {set bit 0} {$bit < $window_bits} {incr bit} {
    set x [pin_x $block "cl_data\[$bit\]"]
    foreach entry [window_column $bit] {
      lassign $entry name row
      if {![dict exists $registers $name]} {
        utl::error FLW 940 "slices: no register $name in the netlist"
      }
      lappend targets [list [dict get $registers $name] $x $row]
    }
  }

  # Fit columns, bit i of every accumulator together
  set fit_names {}
  dict for {name inst} $registers {
    foreach pattern $fit_patterns {
      if {[string match "*$pattern" $name] && [regexp {\[(\d+)\]$} $name -> bit]} {
        dict lappend fit_names $bit $name
      }
    }
  }
  if {[dict size $fit_names] == 0} {
    utl::error FLW 942 "slices: no fit accumulator matches $fit_patterns"
  }
  foreach bit [lsort -integer [dict keys $fit_names]] {
    set pin [expr {$fit_first_pin + $bit}]
    if {$pin > 63} {
      utl::error FLW 943 "slices: fit bit $bit has no cl_data pin above it"
    }
    set x [pin_x $block "cl_data\[$pin\]"]
    foreach entry [fit_column $bit [dict get $fit_names $bit]] {
      lassign $entry name row
      lappend targets [list [dict get $registers $name] $x $row]
    }
  }
  return $targets
}

# Full-width rows of the north band, top down
proc ::zvt::slices::north_rows {block} {
  set core [$block getCoreArea]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] == [$core xMin] && [$box xMax] == [$core xMax]} {
      lappend rows [list [$box yMin] $row]
    }
  }
  return [lmap entry [lsort -integer -decreasing -index 0 $rows] {lindex $entry 1}]
}

# Places every target FIRM at the free site nearest its column centre, with the
# taps and the registers already packed as obstacles
proc ::zvt::slices::pack {} {
  variable max_shift

  set block      [ord::get_db_block]
  set targets    [targets $block]
  set rows       [north_rows $block]
  set sliced     [dict create {*}[concat {*}[lmap target $targets {list [lindex $target 0] 1}]]]
  set site_width [[[lindex $rows 0] getSite] getWidth]
  set max_sites  [expr {int([ord::microns_to_dbu $max_shift] / $site_width)}]
  set lowest     [tcl::mathfunc::max {*}[lmap target $targets {lindex $target 2}]]
  if {$lowest >= [llength $rows]} {
    utl::error FLW 941 "slices: columns need [expr {$lowest + 1}] rows, the north band has [llength $rows]"
  }

  # Fixed cells in the band, the sliced registers left out
  set occupied {}
  set band_y   [[[lindex $rows $lowest] getBBox] yMin]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER} || [[$inst getMaster] isBlock]
        || [dict exists $sliced $inst]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] >= $band_y} {
      dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }

  set moved 0
  foreach target $targets {
    lassign $target inst x_center row_index
    set row    [lindex $rows $row_index]
    set box    [$row getBBox]
    set y      [$box yMin]
    set width  [[$inst getMaster] getWidth]
    set spans  [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]
    set base   [expr {[$box xMin] + round(($x_center - $width / 2.0 - [$box xMin]) / double($site_width)) * $site_width}]
    set placed ""
    for {set step 0} {$step <= $max_sites && $placed eq ""} {incr step} {
      foreach x [list [expr {$base + $step * $site_width}] [expr {$base - $step * $site_width}]] {
        if {$x < [$box xMin] || $x + $width > [$box xMax]} {
          continue
        }
        set clear 1
        foreach span $spans {
          if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set placed $x
          break
        }
      }
    }
    if {$placed eq ""} {
      utl::error FLW 946 "slices: no free site within $max_shift um for [$inst getName]"
    }
    if {[$inst getPlacementStatus] ne "FIRM" || [lindex [$inst getLocation] 0] != $placed} {
      incr moved
    }
    # The database moves no FIRM instance (ODB-0359)
    $inst setPlacementStatus PLACED
    $inst setOrient [$row getOrient]
    $inst setLocation $placed $y
    $inst setPlacementStatus FIRM
    dict lappend occupied $y [list $placed [expr {$placed + $width}]]
  }
  return [list $targets $moved]
}

# First placement, with the sites written for the slice check
proc ::zvt::slices::place {} {
  lassign [pack] targets moved
  set sites [open [file join $::env(RESULTS_DIR) slice_sites.tsv] w]
  puts $sites "instance\tx_um\ty_um"
  foreach target $targets {
    set inst [lindex $target 0]
    lassign [$inst getLocation] x y
    puts $sites [format "%s\t%.3f\t%.3f" [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  close $sites
  utl::info FLW 944 "slices: [llength $targets] registers placed FIRM in bit columns"
}

# Again after resizing, before detailed placement
proc ::zvt::slices::repack {} {
  lassign [pack] targets moved
  utl::info FLW 947 "slices: $moved of [llength $targets] sliced registers moved after resizing"
}
