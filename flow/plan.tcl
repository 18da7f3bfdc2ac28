# ==============================================================================
# plan.tcl  Planned regions of the south band and their scaling
# ==============================================================================

namespace eval ::zvt {}

# Regions of the south band, west to east, with their planned widths in um of a
# 198 um core. Logic channels stretch or shrink with the real core; SRAM columns
# and the gaps between SRAM backs keep their width.
set ::zvt::south_band {
  {channel 14}
  {column  17 R0 {u_clu0a u_clu0b}}
  {gap      2}
  {column  17 MY {u_link0}}
  {channel 30}
  {column  17 R0 {u_link1}}
  {gap      2}
  {column  17 MY {u_clu1a u_clu1b}}
  {channel 14}
  {channel 51}
  {column  17 R0 {u_hist_a u_hist_c}}
}
set ::zvt::planned_core_width 198.0

proc ::zvt::core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] \
               [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]]
}

# Stretch of the logic channels
proc ::zvt::channel_scale {} {
  variable south_band
  lassign [core_box] core_lx core_ly core_ux core_uy
  set fixed_width   0.0
  set channel_width 0.0
  foreach region $south_band {
    if {[lindex $region 0] eq "channel"} {
      set channel_width [expr {$channel_width + [lindex $region 1]}]
    } else {
      set fixed_width   [expr {$fixed_width + [lindex $region 1]}]
    }
  }
  set scale [expr {($core_ux - $core_lx - $fixed_width) / $channel_width}]
  if {$scale < 0.5} {
    utl::error FLW 900 "core of [expr {$core_ux - $core_lx}] um leaves the logic channels under half their planned width"
  }
  return $scale
}

# Planned x of the south band to real x, piecewise through the regions
proc ::zvt::south_x {planned_x} {
  variable south_band
  lassign [core_box] core_lx
  set scale   [channel_scale]
  set planned 0.0
  set x       $core_lx
  foreach region $south_band {
    set width   [lindex $region 1]
    set stretch [expr {[lindex $region 0] eq "channel" ? $scale : 1.0}]
    if {$planned_x <= $planned + $width} {
      return [expr {$x + ($planned_x - $planned) * $stretch}]
    }
    set planned [expr {$planned + $width}]
    set x       [expr {$x + $width * $stretch}]
  }
  return $x
}

# Planned x of the north band to real x, in proportion
proc ::zvt::north_x {planned_x} {
  variable planned_core_width
  lassign [core_box] core_lx core_ly core_ux
  return [expr {$core_lx + $planned_x * ($core_ux - $core_lx) / $planned_core_width}]
}
