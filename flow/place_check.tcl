# ==============================================================================
# place_check.tcl  Constraints, macros and supplies of the placed design
# ==============================================================================

set failures 0

# Prints the first 20 lines of a finding and counts all of them
proc fail {what {lines {}}} {
  global failures
  set lines [split [string trim $lines] "\n"]
  puts "FAIL: $what"
  foreach line [lrange $lines 0 19] {
    puts "  $line"
  }
  if {[llength $lines] > 20} {
    puts "  ... [expr {[llength $lines] - 20}] more lines"
  }
  incr failures
}

# Libraries and database
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(ZVT_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ZVT_ODB)

# ------------------------------------------------------------------------------
# Constraints of one mode
# ------------------------------------------------------------------------------

# A warning while the SDC is read is a name that matches nothing
set mode $::env(ZVT_MODE)
set sdc  $::env(ZVT_SDC)
if {[catch {tee -variable sdc_log -quiet [list read_sdc $sdc]} message]} {
  fail "$sdc cannot be read: $message"
} else {
  set warnings [lsearch -all -inline -regexp [split $sdc_log "\n"] {\[(WARNING|ERROR) STA-\d+\]}]
  if {[llength $warnings] > 0} {
    fail "[file tail $sdc] names objects that do not exist" [join $warnings "\n"]
  }

  # Unconstrained endpoints, ports without delays, unclocked registers, loops.
  # OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in
  # shift mode every gated register reads as unclocked and unconstrained. The
  # shift check leaves those two out; sign-off times them.
  set checks [expr {$mode eq "shift" ? {-no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks} : {}}]
  if {[catch {tee -variable setup_log -quiet [list check_setup -verbose {*}$checks]} message]} {
    fail "check_setup did not run: $message"
  } elseif {[string trim $setup_log] ne ""} {
    fail "[file tail $sdc] check_setup" $setup_log
  }
}

# ------------------------------------------------------------------------------
# Placement and supplies, with the functional mode
# ------------------------------------------------------------------------------

if {$mode eq "func"} {
  # Standard cells: overlaps, site alignment, cells outside the rows. After
  # global placement (CI's database) the cells stand off the rows until
  # legalization, so only a legalized database is checked.
  set block      [ord::get_db_block]
  set core_x     [[$block getCoreArea] xMin]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set rows_y     [dict create]
  foreach row [$block getRows] {
    dict set rows_y [lindex [$row getOrigin] 1] 1
  }
  set off_sites 0
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    if {![[$inst getMaster] isBlock] && (![dict exists $rows_y $y] || ($x - $core_x) % $site_width != 0)} {
      incr off_sites
    }
  }
  if {$off_sites > 0} {
    puts "place-check: $off_sites standard cells off the sites (not legalized), check_placement not run"
  } elseif {[catch {tee -variable placement_log -quiet {check_placement -verbose}} message]} {
    fail "check_placement: $message" $placement_log
  }

  # SRAMs: the macro placer places each one again where it stands, and refuses
  # an overlap (MPL-0041) or a place outside the core (MPL-0034). No tool
  # reports an SRAM off the site grid, so its origin is compared with the rows'.
  set block      [ord::get_db_block]
  set core       [$block getCoreArea]
  set site       [[lindex [$block getRows] 0] getSite]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    $inst setPlacementStatus NONE
    if {[catch {tee -variable macro_log -quiet \
          [list place_macro -macro_name [$inst getName] -location $location -orientation [$inst getOrient]]} message]} {
      fail "[$inst getName]: $message" $macro_log
    }
    if {($x - [$core xMin]) % [$site getWidth] != 0 || ($y - [$core yMin]) % [$site getHeight] != 0} {
      fail "[$inst getName] at $location is off the site grid"
    }
  }

  # Supply pins off their nets: the flow's own rules, stored in the database,
  # must find nothing left to connect
  set connected [global_connect]
  if {$connected > 0} {
    fail "$connected supply pins were off their nets"
  }

  # Every supply pin, SRAMs included, reaches the block pins. Cells off their
  # sites touch no rail yet, so before legalization the grid is checked as
  # at the floorplan, with the SRAMs and fixed cells.
  set grid_args {}
  if {$off_sites > 0} {
    set grid_args -floorplanning
  }
  foreach net {VDD VSS} {
    if {[catch {tee -variable grid_log -quiet [list check_power_grid -net $net {*}$grid_args]} message]} {
      fail "check_power_grid $net: $message" $grid_log
    }
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

set scope [expr {$mode eq "func" ? "$mode mode, placement and grid" : "$mode mode"}]
if {$failures > 0} {
  puts "place-check: $scope: $failures findings"
  exit 1
}
puts "place-check: $scope: PASS"
