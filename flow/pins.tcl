# ==============================================================================
# pins.tcl  Pin order of the north and south edges
# ==============================================================================

source [file join [file dirname [info script]] plan.tcl]

# Spans in um of the planned 198 um core, measured from its west edge and
# scaled as the band they face. Pins of a span are spread evenly, west to east,
# in the order listed, each bus from bit 0.
set north_spans {
  {4   100 {cl_data[0:63] cl_valid cl_ready}}
  {104 160 {seg_data[0:63] seg_valid seg_ready}}
  {164 194 {dec_data[0:47] dec_valid}}
}

# clk enters at the mouth of the follower channel, with its reset beside it.
# The ring and scan pins sit under the back end, near the ring logic.
set south_spans {
  {64  68  {clk rst_n}}
  {132 179 {ring_clk ring_rst_n ring_en ring_update ring_in ring_out
            scan_en test_mode scan_in[0:7] scan_out[0:7]}}
}

set pin_layer  M5
set pin_size   {0.024 0.288}

set block   [ord::get_db_block]
set die     [$block getDieArea]
set die_ly  [ord::dbu_to_microns [$die yMin]]
set die_uy  [ord::dbu_to_microns [$die yMax]]

# Vertical tracks of the pin layer
set grid         [$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]]
set track_origin [ord::dbu_to_microns [lindex [$grid getGridPatternX 0] 0]]
set track_pitch  [ord::dbu_to_microns [lindex [$grid getGridPatternX 0] 2]]

proc expand_names {names} {
  set expanded {}
  foreach name $names {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> bus low high]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend expanded "$bus\[$bit\]"
      }
    } else {
      lappend expanded $name
    }
  }
  return $expanded
}

proc place_span {span y band layer size track_origin track_pitch} {
  lassign $span west east names
  set pins  [expand_names $names]
  set west  [::zvt::${band}_x $west]
  set east  [::zvt::${band}_x $east]
  set step  [expr {($east - $west) / [llength $pins]}]
  if {$step < 2 * $track_pitch} {
    utl::error FLW 910 "span $west to $east holds [llength $pins] pins closer than two tracks"
  }
  set index 0
  foreach pin $pins {
    if {[[ord::get_db_block] findBTerm $pin] eq "NULL"} {
      utl::error FLW 911 "port $pin is not in the netlist"
    }
    set x [expr {$west + ($index + 0.5) * $step}]
    set x [expr {$track_origin + round(($x - $track_origin) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

# Placement, pin centres half a pin inside the die edge
set half_length [expr {[lindex $pin_size 1] / 2.0}]
foreach span $north_spans {
  place_span $span [expr {$die_uy - $half_length}] north $pin_layer $pin_size $track_origin $track_pitch
}
foreach span $south_spans {
  place_span $span [expr {$die_ly + $half_length}] south $pin_layer $pin_size $track_origin $track_pitch
}

# Every signal port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    utl::error FLW 912 "port [$bterm getName] has no place in the pin order"
  }
}
