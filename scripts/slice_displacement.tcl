# ==============================================================================
# slice_displacement.tcl  Sliced registers against their scripted sites
# ==============================================================================

# The limit holds after routing. Earlier databases are held to the same limit,
# so that a register that repair pulls off its site shows before routing.
set limit_um 2.0
set database build/flow/results/asap7/zvt/base/3_place.odb
set sites    build/flow/results/asap7/zvt/base/slice_sites.tsv
if {[info exists ::env(ZVT_ODB)] && $::env(ZVT_ODB) ne ""} {
  set database $::env(ZVT_ODB)
}
if {[info exists ::env(ZVT_SLICE_SITES)] && $::env(ZVT_SLICE_SITES) ne ""} {
  set sites $::env(ZVT_SLICE_SITES)
}

proc verdict {status item figure} {
  puts [format "%-4s  %-18s  %s" $status $item $figure]
  if {$status ne "PASS"} {
    exit 1
  }
}

# Inputs
foreach file [list $database $sites] {
  if {![file exists $file]} {
    verdict FAIL slice_displacement "no file $file"
  }
}
if {[catch {read_db $database} message]} {
  verdict FAIL slice_displacement "cannot read $database: $message"
}
set block [ord::get_db_block]

# Sites as the slice script wrote them
set channel [open $sites r]
set header  [gets $channel]
if {$header ne "instance\tx_um\ty_um"} {
  verdict FAIL slice_displacement "unexpected header in $sites: $header"
}
set entries {}
while {[gets $channel line] >= 0} {
  if {$line ne ""} {
    lappend entries [split $line \t]
  }
}
close $channel
if {[llength $entries] == 0} {
  verdict FAIL slice_displacement "no sites in $sites"
}

# Displacement of each origin
# The slice script writes lower-left origins, and a register resized in place
# keeps its column centre, so an origin can move by half the change in width.
set missing  {}
set beyond   {}
set worst    0.0
set worst_at ""
foreach entry $entries {
  lassign $entry name x_site y_site
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend missing $name
    continue
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend missing $name
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {hypot([ord::dbu_to_microns $x] - $x_site, [ord::dbu_to_microns $y] - $y_site)}]
  if {$distance > $worst} {
    set worst    $distance
    set worst_at $name
  }
  if {$distance > $limit_um} {
    lappend beyond [list $name $distance]
  }
}

# Verdict
foreach name [lrange $missing 0 9] {
  puts "      missing or unplaced  $name"
}
foreach entry [lrange [lsort -real -decreasing -index 1 $beyond] 0 9] {
  puts [format "      %6.3f um  %s" [lindex $entry 1] [lindex $entry 0]]
}
set status [expr {[llength $missing] == 0 && [llength $beyond] == 0 ? "PASS" : "FAIL"}]
verdict $status slice_displacement [format "%s: %d registers, %d beyond %.1f um, %d missing, worst %.3f um (%s)" \
  [file rootname [file tail $database]] [llength $entries] [llength $beyond] $limit_um [llength $missing] $worst $worst_at]
