# ==============================================================================
# views_check_flat.tcl  Port slacks of the routed block, and the test top
# ==============================================================================

# One mode and corner a session, on the views' parasitics and constraints. Writes the port
# slacks with and without derates (ZVT_FLAT), and the netlist (ZVT_TOP_V) and
# constraints (ZVT_TOP_SDC, ZVT_TOP_NOMINAL_SDC) of a top that holds the
# block's timing model alone.
foreach lib $::env(ZVT_LIBS) {
  read_liberty $lib
}
read_db $::env(ZVT_ODB)
read_spef $::env(ZVT_SPEF)

set ::clock_tree_built 1
read_sdc $::env(ZVT_SDC)
set_propagated_clock [all_clocks]

proc slack_ps {port side} {
  set slack [get_property $port slack_$side]
  if {$slack eq "INF" || abs($slack) > 1e9} {
    return none
  }
  return [format %.2f $slack]
}

# Rise arrival at each reference pin of a port delay
proc reference_arrivals {written} {
  set arrivals {}
  foreach {match pin} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]*)\}\]} $written] {
    foreach side {max min} {
      dict set arrivals $pin $side [get_property [get_pins $pin] arrival_${side}_rise]
    }
  }
  return $arrivals
}

# Signal ports by name; the names hold brackets, which get_ports reads as a
# pattern. An input that reaches no cell (a reserved bit) reads a slack of
# minus its input delay, and is taken as untimed, as the model has no arc.
set ports  {}
set unread {}
foreach port [get_ports *] {
  set name  [get_full_name $port]
  set bterm [[ord::get_db_block] findBTerm $name]
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  dict set ports $name $port
  if {[$bterm getIoType] eq "INPUT" && ![llength [[$bterm getNet] getITerms]]} {
    lappend unread $name
  }
}
set ports [dict create {*}[lsort -dictionary -stride 2 -index 0 $ports]]

proc port_slacks {name port} {
  if {$name in $::unread} {
    return {none none}
  }
  return [list [slack_ps $port max] [slack_ps $port min]]
}

# ------------------------------------------------------------------------------
# Port slacks
# ------------------------------------------------------------------------------

set slacks {}
dict for {name port} $ports {
  dict set slacks $name [port_slacks $name $port]
}

# The constraints as OpenSTA holds them, one command a line
set written_path [file rootname $::env(ZVT_TOP_SDC)].written
write_sdc -no_timestamp $written_path
set source [open $written_path]
set written [string map [list "\\\n" ""] [read $source]]
close $source
file delete $written_path
set derated_arrivals [reference_arrivals $written]

# write_timing_model leaves out every derate, so the model is held to the
# block's nominal timing as well
unset_timing_derate
set nominal_arrivals [reference_arrivals $written]

set table [open $::env(ZVT_FLAT) w]
puts $table [join {port setup_ps hold_ps nominal_setup_ps nominal_hold_ps} "\t"]
dict for {name port} $ports {
  puts $table [join [list $name {*}[dict get $slacks $name] {*}[port_slacks $name $port]] "\t"]
}
close $table

# ------------------------------------------------------------------------------
# Test top netlist
# ------------------------------------------------------------------------------

# Every port of the block becomes a top port of the same name
set buses {}
dict for {name port} $ports {
  set direction [expr {[get_property $port direction] eq "input" ? "input" : "output"}]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend buses $bus $bit
    dict set directions $bus $direction
  } else {
    dict set buses $name {}
    dict set directions $name $direction
  }
}
set netlist [open $::env(ZVT_TOP_V) w]
puts $netlist "module zvt_views_top ([join [dict keys $buses] {, }]);"
dict for {bus bits} $buses {
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  puts $netlist "  [dict get $directions $bus] $range$bus;"
}
set connections [lmap bus [dict keys $buses] { string cat ".$bus" "($bus)" }]
puts $netlist "  zvt block ([join $connections {, }]);"
puts $netlist "endmodule"
close $netlist

# ------------------------------------------------------------------------------
# Test top constraints
# ------------------------------------------------------------------------------

# The block's constraints as written back, less exceptions that name inner
# pins. A port delay counted from a register's clock pin counts from the clock
# at the top instead, by that pin's arrival: late for -max, early for -min.
# With derates, the design-wide ones go on the top's cell delays, which are the
# model's arcs; the block's constraints set them on cells and nets alike.
proc write_top_sdc {written arrivals path derated} {
  set reference_pattern {^(set_(?:input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$}
  set constraints [open $path w]
  foreach command [split $written "\n"] {
    set command [regsub -all {\s+} [string trim $command] " "]
    if {$command eq "" || [string match "#*" $command] || [string match "current_design *" $command]} {
      continue
    }
    if {[string match "set_timing_derate *" $command] && ![string match "*get_*" $command]} {
      if {[regexp {^set_timing_derate (?:-cell_delay )?-(early|late) (\S+)$} $command -> side factor]} {
        if {$derated} {
          puts $constraints "set_timing_derate -$side $factor -cell_delay"
        }
      } elseif {![regexp {^set_timing_derate -net_delay -(early|late) \S+$} $command]} {
        error "can't carry '$command' to the top"
      }
      continue
    }
    if {[regexp $reference_pattern $command -> verb delay before pin after]} {
      if {[regexp { -clock_fall } " $command "]} {
        error "can't place the reference of '$command'"
      }
      set sides [lmap side {max min} { expr {[regexp " -$side " " $before "] ? $side : [continue]} }]
      if {![llength $sides]} {
        set sides {max min}
      }
      set before [regsub -all { -(max|min)\M} $before ""]
      foreach side $sides {
        set arrival [dict get $arrivals $pin $side]
        set moved   [expr {$verb eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
        puts $constraints "$verb [format %.4f $moved] $before -$side $after"
      }
      continue
    }
    if {[regexp {get_pins|get_cells|get_nets|get_lib_cells} $command]} {
      puts $constraints "# inner: $command"
      continue
    }
    puts $constraints $command
  }
  close $constraints
}

write_top_sdc $written $derated_arrivals $::env(ZVT_TOP_SDC) 1
write_top_sdc $written $nominal_arrivals $::env(ZVT_TOP_NOMINAL_SDC) 0
