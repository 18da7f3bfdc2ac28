# ==============================================================================
# hold_mend.tcl  Delay cells on hold endpoints that repair left
# ==============================================================================

# repair_timing can give up on a few hold endpoints (RSZ-0064), as on one scan
# input in the window at the tree stage of the frozen RTL's build (-10.5 ps).
# Each endpoint that still fails gets a delay cell in front of its own pin,
# if its setup slack can take the cell. Parasitics are estimated as the stage
# estimates them (placement or global routing), or, with -none, kept as they
# stand (the ECO stage's extracted parasitics, which repair updates on the
# nets that it changes).

namespace eval ::zvt::hold_mend {
  variable cells      {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L}
  variable setup_room 80.0
  variable rounds     4
  variable count      0
}

proc ::zvt::hold_mend::failing {} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 200 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend pins [get_full_name [get_property $path endpoint]]
  }
  return [lsort -unique $pins]
}

proc ::zvt::hold_mend::run {parasitics} {
  variable cells
  variable setup_room
  variable rounds
  variable count
  for {set round 0} {$round < $rounds} {incr round} {
    if {$parasitics ne "-none"} {
      estimate_parasitics $parasitics
    }
    set pins [failing]
    if {[llength $pins] == 0} {
      break
    }
    set cell [lindex $cells [expr {min($round, [llength $cells] - 1)}]]
    foreach pin_name $pins {
      set pin   [get_pins $pin_name]
      set hold  [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
      if {$setup ne "INF" && $setup < $setup_room} {
        puts [format "hold_mend: %s hold %.1f ps left, setup %.1f ps too short" $pin_name $hold $setup]
        continue
      }
      # Names left by an earlier stage's mending stay taken
      while {[[ord::get_db_block] findInst zvt_hold_mend_$count] ne "NULL"} {
        incr count
      }
      insert_buffer -buffer_cell $cell -load_pins $pin \
        -buffer_name zvt_hold_mend_$count -net_name zvt_hold_mend_net_$count
      puts [format "hold_mend: %s hold %.1f ps, %s inserted" $pin_name $hold $cell]
      incr count
    }
  }
  if {$parasitics ne "-none"} {
    estimate_parasitics $parasitics
  }
  set left [failing]
  puts "hold_mend: $count delay cells inserted, [llength $left] hold endpoints left"
}
