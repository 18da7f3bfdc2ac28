# ==============================================================================
# views_model.tcl  Liberty timing model of one mode and corner
# ==============================================================================

# One corner a session: with several loaded, the model of the fast corner
# takes the slow corner's clock-to-output delays.
set mode   $::env(ZVT_MODE)
set corner $::env(ZVT_CORNER)
foreach lib $::env(ZVT_LIBS) {
  read_liberty $lib
}
read_db $::env(ZVT_ODB)
read_spef $::env(ZVT_SPEF)

# The constraints (scripts/views_sdc.tcl) have no driving cells or loads on
# the ports: the model would build them into every arc, and the top adds its
# own drivers and loads again.
set ::clock_tree_built 1
read_sdc $::env(ZVT_SDC)
set_propagated_clock [all_clocks]

set raw [file rootname $::env(ZVT_MODEL)].raw
write_timing_model -library_name zvt_${mode}_$corner -cell_name zvt $raw

# ------------------------------------------------------------------------------
# Early model
# ------------------------------------------------------------------------------

# write_timing_model gives each output one clock-to-output arc, built from
# the late arrival at the port: that arrival, less the driver's own delay into
# the net, plus the driver's delay into each load of the table. With one corner
# loaded the early arrival is still shorter, since the cells' pin capacitances
# and slews differ between early and late, and a top that reads the late arc
# for hold overstates its hold slack by the difference. The early model
# (ZVT_MODEL with _early before .lib) is the tool's model with the delay tables
# of each clock-to-output arc moved down by the difference between the late
# and the early arrival at the port, for rise and fall; everything else is the
# same. A top reads it for hold (read_liberty -min) and the tool's model for
# setup (read_liberty -max).
set early_path [file rootname $::env(ZVT_MODEL)]_early.lib

# write_timing_model leaves out the derates of the constraints, and so do the
# arrivals read here
unset_timing_derate

# Late minus early arrival at an output port, for rise and fall
proc early_offsets {port} {
  set pin [sta::get_port_pin $port]
  set offsets {}
  foreach edge {rise fall} {
    set late  [get_property $pin arrival_max_$edge]
    set early [get_property $pin arrival_min_$edge]
    foreach arrival [list $late $early] {
      if {$arrival eq "" || abs($arrival) > 1e9} {
        puts "views_model: [get_full_name $port] has no $edge arrival"
        exit 1
      }
    }
    if {$early > $late} {
      puts "views_model: [get_full_name $port] arrives early at $early ps, after its late $late ps"
      exit 1
    }
    dict set offsets $edge [expr {$late - $early}]
  }
  return $offsets
}

# Reads the value list of a table line, as numbers
proc table_values {line} {
  if {![regexp {values\("([^"]*)"\)} $line -> text]} {
    return {}
  }
  return [lmap value [split $text ,] { string trim $value }]
}

set source [open $raw]
set body   [read $source]
close $source
file delete $raw
set lines [split $body "\n"]

set early_lines {}
set pin_name    ""
set direction   ""
set moved       {}
set worst       0.0
set worst_port  ""
for {set i 0} {$i < [llength $lines]} {incr i} {
  set line [lindex $lines $i]
  if {[regexp {^\s*library\s*\(([^)]*)\)(.*)$} $line -> name rest]} {
    set line "library ([string trim $name]_early)$rest"
  }
  lappend early_lines $line
  if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} {
    set pin_name $name
    set direction ""
    continue
  }
  if {[regexp {^\s*direction\s*:\s*(\w+)} $line -> found]} {
    set direction $found
    continue
  }
  if {$direction ne "output" || ![regexp {^\s*timing\(\)\s*\{\s*$} $line]} {
    continue
  }
  # The whole timing group, to its closing brace
  set group {}
  set depth 1
  while {$depth > 0} {
    incr i
    set line [lindex $lines $i]
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  }
  set text [join $group "\n"]
  if {![regexp {timing_type\s*:\s*(rising_edge|falling_edge)} $text -> timing_type]} {
    lappend early_lines {*}$group
    continue
  }
  if {$timing_type ne "rising_edge"} {
    puts "views_model: $pin_name has a $timing_type arc, which this script does not move"
    exit 1
  }
  # The port's arrivals are taken as the arc's, so a port may have only one
  if {$pin_name in $moved} {
    puts "views_model: $pin_name has more than one clock-to-output arc"
    exit 1
  }
  lappend moved $pin_name
  set offsets [early_offsets [get_ports $pin_name]]

  # The delay tables moved down by the offset of their edge
  set table ""
  foreach group_line $group {
    if {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $group_line -> table]} {
      lappend early_lines $group_line
      continue
    }
    set written [table_values $group_line]
    if {![llength $written] || ![string match cell_* $table]} {
      lappend early_lines $group_line
      continue
    }
    set offset [dict get $offsets [expr {$table eq "cell_rise" ? "rise" : "fall"}]]
    if {$offset > $worst} {
      set worst      $offset
      set worst_port $pin_name
    }
    regsub {values\("[^"]*"\)} $group_line \
      "values(\"[join [lmap value $written { format %.5f [expr {$value - $offset}] }] {,}]\")" early_line
    lappend early_lines $early_line
  }
}
if {![llength $moved]} {
  puts "views_model: no clock-to-output arc found in the model"
  exit 1
}
puts "views_model: [llength $moved] clock-to-output arcs moved for the early model, by up to [format %.2f $worst] ps ($worst_port)"

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

proc write_model {path kind body} {
  global mode corner
  set model [open $path w]
  puts $model "/*"
  puts $model "  zvt timing model, $mode mode, $corner corner, $kind"
  puts $model "  Generated by scripts/views_model.tcl (OpenROAD write_timing_model) from the"
  puts $model "  routed database with its extracted parasitics and the $mode constraints,"
  puts $model "  less the ports' driving cells and loads. Delays are nominal, since the"
  puts $model "  model carries no derates. The late model is the tool's; the early model"
  puts $model "  has each clock-to-output delay moved down by the difference between the"
  puts $model "  late and early arrival at the port. Read the late one for setup"
  puts $model "  (read_liberty -max) and the early one for hold (read_liberty -min). Arcs"
  puts $model "  through the SRAMs rest on the typical-only fakeram views and are estimates."
  puts $model "*/"
  puts -nonewline $model $body
  close $model
}
write_model $::env(ZVT_MODEL) "late arrivals" $body
write_model $early_path "early arrivals" [join $early_lines "\n"]
