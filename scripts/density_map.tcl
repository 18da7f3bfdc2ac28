# ==============================================================================
# density_map.tcl  Cell area and signal pins per 10 um square
# ==============================================================================

# Prints two maps of the database in ZVT_ODB, north row first: the share of
# each square's area covered by standard cells (taps included, SRAMs left
# out), and the signal pins of those cells. A square is counted by the cells
# whose centre lies in it, so a square at the die's edge reads low.

set square_um 10

if {![info exists ::env(ZVT_ODB)] || ![file exists $::env(ZVT_ODB)]} {
  puts "FAIL  density_map  no database in ZVT_ODB"
  exit 1
}
read_db $::env(ZVT_ODB)

set block  [ord::get_db_block]
set square [expr {$square_um * [$block getDbUnitsPerMicron]}]
array set pins {}
array set area {}

# Counts per square
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set key "[expr {([$box xMin] + [$box xMax]) / 2 / $square}],[expr {([$box yMin] + [$box yMax]) / 2 / $square}]"
  if {![info exists pins($key)]} {
    set pins($key) 0
    set area($key) 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      incr pins($key)
    }
  }
  set area($key) [expr {$area($key) + [$master getWidth] * [$master getHeight]}]
}

# Maps
set die     [$block getDieArea]
set columns [expr {[$die xMax] / $square + 1}]
set rows    [expr {[$die yMax] / $square + 1}]
foreach {title kind} {"cell area percent" area "signal pins" pins} {
  puts "$title per $square_um x $square_um um square, x from 0 to the east"
  for {set y [expr {$rows - 1}]} {$y >= 0} {incr y -1} {
    set line [format "y = %3d" [expr {$y * $square_um}]]
    for {set x 0} {$x < $columns} {incr x} {
      set key "$x,$y"
      if {![info exists pins($key)]} {
        append line "      ."
      } elseif {$kind eq "area"} {
        append line [format " %6d" [expr {int(100.0 * $area($key) / ($square * $square))}]]
      } else {
        append line [format " %6d" $pins($key)]
      }
    }
    puts $line
  }
}
