# ==============================================================================
# scan_stitch.tcl  Scan chains stitched in placement order
# ==============================================================================

namespace eval ::scan {}

# Cell kind by master name
proc ::scan::kind {inst} {
  set name [[$inst getMaster] getName]
  foreach {pattern kind} {BUF* buffer HB* buffer INV* inverter ICG* gate TIE* tie} {
    if {[string match $pattern $name]} {
      return $kind
    }
  }
  return other
}

# Driver of a net: {iterm ITERM}, {port BTERM} or nothing
proc ::scan::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  return {}
}

# Clock port behind a clock net, kept per net in the caller's array
proc ::scan::clock_port {net roots_name} {
  upvar 1 $roots_name roots
  set path {}
  set port ""
  while {$net ne "NULL" && [llength $path] < 64} {
    set id [$net getId]
    if {[info exists roots($id)]} {
      set port $roots($id)
      break
    }
    lappend path $id
    lassign [driver $net] what object
    if {$what eq "port"} {
      set port [$object getName]
      break
    }
    if {$what ne "iterm"} {
      break
    }
    set inst [$object getInst]
    switch [kind $inst] {
      buffer   -
      inverter { set net [[$inst findITerm A] getNet] }
      gate     { set net [[$inst findITerm CLK] getNet] }
      default  { break }
    }
  }
  foreach id $path {
    set roots($id) $port
  }
  return $port
}

# Flip-flop behind a net, through buffers and inverters
proc ::scan::source_flop {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    lassign [driver $net] what object
    if {$what ne "iterm"} {
      return NULL
    }
    set inst [$object getInst]
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      return $inst
    }
    if {[kind $inst] ni {buffer inverter}} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# Serpentine order: columns west to east, up one column and down the next.
# The column width sqrt(3 A / n) makes the runs along the columns and the hops
# between their flops about equal for n flops spread over an area A.
proc ::scan::serpentine {flops} {
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set x_min  [tcl::mathfunc::min {*}$xs]
  set width  [expr {max([tcl::mathfunc::max {*}$xs] - $x_min, 1.0)}]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], 1.0)}]
  set column_width [expr {max(sqrt(3.0 * $width * $height / [llength $flops]), 1.0)}]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set column [expr {int(($x - $x_min) / $column_width)}]
    lappend keyed [list $inst $column [expr {$column % 2 ? -$y : $y}]]
  }
  set keyed [lsort -integer -index 1 [lsort -real -index 2 $keyed]]
  return [lmap flop $keyed {lindex $flop 0}]
}

# Tie cells and buffers that feed only this net
proc ::scan::remove_constant {net} {
  while {$net ne "NULL"} {
    lassign [driver $net] what object
    if {$what ne "iterm" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} {
      break
    }
    set inst [$object getInst]
    set kind [kind $inst]
    if {$kind ni {tie buffer}} {
      break
    }
    set next [expr {$kind eq "buffer" ? [[$inst findITerm A] getNet] : "NULL"}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# ==============================================================================
# Chains
# ==============================================================================

# The flow sources this file in its global scope, so the work runs in a
# procedure to keep its variables to itself.
proc ::scan::stitch {chain_clocks report_file} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]

  # Scan flip-flops and their clocks
  set flops_by_clock [dict create]
  foreach clock [dict keys $chain_clocks] {
    dict set flops_by_clock $clock {}
  }
  array set clock_roots {}

  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {![$inst isPlaced]} {
      utl::error FLW 960 "scan_stitch: [$inst getName] is not placed; the chains need global placement first"
    }
    set clock [::scan::clock_port [[$inst findITerm CLK] getNet] clock_roots]
    if {![dict exists $chain_clocks $clock]} {
      utl::error FLW 961 "scan_stitch: [$inst getName] is clocked from '$clock', which has no chain"
    }
    set box [$inst getBBox]
    set x   [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}]
    set y   [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]
    dict lappend flops_by_clock $clock [list $inst $x $y]
  }

  # A flop fed from a flop of the other clock is a synchronizer's first stage.
  # Ending a chain there would give the first stage a port as its second load,
  # which the crossing check fails.
  set first_stages [dict create]
  dict for {clock flops} $flops_by_clock {
    foreach flop $flops {
      set inst   [lindex $flop 0]
      set source [::scan::source_flop [[$inst findITerm D] getNet]]
      if {$source eq "NULL"} {
        continue
      }
      set source_clock [::scan::clock_port [[$source findITerm CLK] getNet] clock_roots]
      if {$source_clock ne $clock} {
        dict set first_stages [$inst getName] $source_clock
      }
    }
  }

  # Each clock's flops are cut by x into strips of equal count, and the strips
  # go west to east to that clock's chains in the order of their scan_in pins.
  set chains [dict create]
  dict for {clock indices} $chain_clocks {
    set flops [lsort -real -index 1 [dict get $flops_by_clock $clock]]
    set count [llength $flops]
    if {$count < [llength $indices]} {
      utl::error FLW 962 "scan_stitch: $count scan flip-flops on $clock for [llength $indices] chains"
    }

    set pins {}
    foreach index $indices {
      set bterm [$block findBTerm "scan_in\[$index\]"]
      if {$bterm eq "NULL"} {
        utl::error FLW 963 "scan_stitch: no port scan_in\[$index\]"
      }
      set box [$bterm getBBox]
      lappend pins [list $index [expr {[$box xMin] + [$box xMax]}]]
    }
    set indices [lmap pin [lsort -integer -index 1 $pins] {lindex $pin 0}]

    set start  0
    set strips [llength $indices]
    for {set strip 0} {$strip < $strips} {incr strip} {
      set length [expr {$count / $strips + ($strip < $count % $strips ? 1 : 0)}]
      set order  [::scan::serpentine [lrange $flops $start [expr {$start + $length - 1}]]]
      set start  [expr {$start + $length}]

      # Last flop off any first stage
      for {set last [expr {$length - 1}]} {$last >= 0} {incr last -1} {
        if {![dict exists $first_stages [[lindex $order $last] getName]]} {
          break
        }
      }
      if {$last < 0} {
        utl::error FLW 964 "scan_stitch: chain [lindex $indices $strip] holds only synchronizer first stages"
      }
      set end   [expr {$length - 1}]
      set moved [lindex $order $last]
      lset order $last [lindex $order $end]
      lset order $end $moved

      dict set chains [lindex $indices $strip] [list $clock $order]
    }
  }

  # Stitch
  foreach index [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $index] clock order

    # scan_in, past its port buffer. The flow buffers no input that is
    # unconnected or held by case analysis, so the buffer is made here.
    set port  [$block findBTerm "scan_in\[$index\]"]
    set net   [$port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in$index"]
      $port connect $net
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 1 && [::scan::kind [[lindex $loads 0] getInst]] eq "buffer"} {
      set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    } elseif {[llength $loads] == 0} {
      set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
      set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer$index"]
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block "scan_in_buffered$index"]
      [$buffer findITerm Y] connect $net
      set box [$port getBBox]
      set x   [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
      set y   [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    } else {
      utl::error FLW 969 "scan_stitch: scan_in\[$index\] already drives [llength $loads] cells"
    }

    # QN to SI
    set position 0
    foreach inst $order {
      set scan_input [$inst findITerm SI]
      if {[$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
      }
      $scan_input connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain${index}_$position"]
        [$inst findITerm QN] connect $net
      }
      incr position
    }

    # scan_out: the RTL drives it low. The constant is removed, and the port
    # buffer, or a new buffer at the pin, takes the last QN.
    set port     [$block findBTerm "scan_out\[$index\]"]
    set port_net [$port getNet]
    lassign [::scan::driver $port_net] what object
    if {$what ne "iterm"} {
      utl::error FLW 965 "scan_stitch: scan_out\[$index\] has no driving cell"
    }
    set driver [$object getInst]
    switch [::scan::kind $driver] {
      buffer {
        set constant [[$driver findITerm A] getNet]
        [$driver findITerm A] disconnect
        ::scan::remove_constant $constant
        [$driver findITerm A] connect $net
      }
      tie {
        regexp {_ASAP7_75t_([A-Z]+)$} [[$driver getMaster] getName] -> flavour
        set buffer_master [$db findMaster BUFx2_ASAP7_75t_${flavour}]
        odb::dbInst_destroy $driver
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer$index"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_net
        set box [$port getBBox]
        set x   [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
        set y   [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
      }
      default {
        utl::error FLW 966 "scan_stitch: scan_out\[$index\] is driven by [$driver getName], not a constant"
      }
    }
  }

  # Chain report
  # Each scan flop inverts (QN only), so a chain of odd length inverts. The span
  # is the Manhattan length from flop to flop, pins left out.
  set report [open $report_file w]
  puts $report [format "%-6s %-9s %7s %-8s %9s  %s" chain clock length inverts span_um "first flop / last flop"]
  foreach index [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $index] clock order
    set length  [llength $order]
    set inverts [expr {$length % 2 ? "yes" : "no"}]
    set span    0
    for {set position 1} {$position < $length} {incr position} {
      set from [[lindex $order [expr {$position - 1}]] getBBox]
      set to   [[lindex $order $position] getBBox]
      incr span [expr {abs([$to xMin] - [$from xMin]) + abs([$to yMin] - [$from yMin])}]
    }
    set span [format %.1f [expr {double($span) / $dbu}]]
    puts $report [format "%-6s %-9s %7d %-8s %9s  %s / %s" $index $clock $length $inverts $span \
                    [[lindex $order 0] getName] [[lindex $order end] getName]]
    utl::info FLW 967 "scan_stitch: chain $index on $clock, $length flops, $span um from flop to flop"
  }

  # Chain members, scan_in end first
  foreach index [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $index] clock order
    puts $report "\nchain $index"
    set position 0
    foreach inst $order {
      puts $report [format "%6d %s" $position [$inst getName]]
      incr position
    }
  }
  close $report
  utl::info FLW 968 "scan_stitch: [dict size $chains] chains, [dict size $first_stages] synchronizer first stages kept off chain ends, report in $report_file"
}

# Chain indices of each clock, scan_in[i] to scan_out[i]
::scan::stitch {clk {0 1 2 3 4 5 6} ring_clk {7}} [file join $::env(REPORTS_DIR) scan_chains.rpt]
