# ==============================================================================
# sram_clock.tcl  Each SRAM clock pin on its own buffer on the register tree
# ==============================================================================

# cts_pre.tcl took the SRAM clock pins off before the tree was built (design
# review R12). Here each pin gets a buffer of its own, placed beside it, whose
# input joins the net that feeds the nearest leaf buffer of the register tree
# of the same clock. The SRAM clock then arrives one buffer after that net, as
# the registers under the leaf buffer do.

namespace eval ::zvt::sram_clock {}

# Leaf buffers: clock buffers that drive flop clock pins directly, reached from
# the clock port through buffers and inverters only (no clock gate on the way).
proc ::zvt::sram_clock::from_port {inst port} {
  set seen 0
  while {$seen < 64} {
    set in_net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set in_net [$iterm getNet]
        break
      }
    }
    if {$in_net eq ""} { return 0 }
    foreach bterm [$in_net getBTerms] {
      if {[$bterm getName] eq $port} { return 1 }
    }
    set driver ""
    foreach iterm [$in_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; break }
    }
    if {$driver eq ""} { return 0 }
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} { return 0 }
    set inst $driver
    incr seen
  }
  return 0
}

proc ::zvt::sram_clock::leaf_buffers {block port} {
  set leaves {}
  foreach inst [$block getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]]} { continue }
    set out ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set out [$iterm getNet] }
    }
    if {$out eq "" || $out eq "NULL"} { continue }
    set drives_flop 0
    foreach iterm [$out getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]] \
            && [[$iterm getMTerm] getName] eq "CLK"} {
        set drives_flop 1
        break
      }
    }
    if {!$drives_flop} { continue }
    if {[from_port $inst $port]} { lappend leaves $inst }
  }
  return $leaves
}

proc ::zvt::sram_clock::hang {list_file} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set f [open $list_file]
  set rows {}
  while {[gets $f line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} { continue }
    lappend rows [split $line "\t"]
  }
  close $f
  if {[llength $rows] != 8} {
    error "sram_clock: expected 8 SRAM clock pins in $list_file, found [llength $rows]"
  }

  set leaves [leaf_buffers $block clk]
  if {[llength $leaves] == 0} {
    error "sram_clock: no leaf buffer of the clk register tree found"
  }
  puts "sram_clock: [llength $leaves] leaf buffers on the clk register tree"

  set n 0
  foreach row $rows {
    lassign $row inst_name pin_name net_name
    set inst  [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "sram_clock: no instance $inst_name" }
    set iterm [$inst findITerm $pin_name]
    if {[$iterm getNet] ne "NULL"} { error "sram_clock: $inst_name/$pin_name is already connected" }
    if {[$block findNet $net_name] eq "NULL"} { error "sram_clock: clock net $net_name is gone" }

    # Pin centre
    lassign [$iterm getAvgXY] ok px py
    if {!$ok} { error "sram_clock: no pin shape for $inst_name/$pin_name" }

    # Nearest leaf buffer
    set best ""
    set best_d 1e30
    foreach leaf $leaves {
      lassign [$leaf getLocation] lx ly
      set d [expr {abs($lx - $px) + abs($ly - $py)}]
      if {$d < $best_d} { set best_d $d; set best $leaf }
    }
    set feed ""
    foreach it [$best getITerms] {
      if {[$it isInputSignal] && [$it getNet] ne "NULL"} { set feed [$it getNet] }
    }
    set master [$best getMaster]

    set buf_name "zvt_sram_clkbuf_$n"
    set net_name_new "zvt_sram_clk_$n"
    set buf [odb::dbInst_create $block $master $buf_name]
    set net [odb::dbNet_create $block $net_name_new]
    $net setSigType CLOCK
    foreach it [$buf getITerms] {
      set mterm [$it getMTerm]
      if {[$mterm getSigType] eq "POWER" || [$mterm getSigType] eq "GROUND"} { continue }
      if {[$it isInputSignal]} {
        $it connect $feed
      } elseif {[$it isOutputSignal]} {
        $it connect $net
      }
    }
    $iterm connect $net

    # Beside the pin, outside the SRAM's keep-out on the pin's side
    set halo  [expr {int(2.5 * [$block getDbUnitsPerMicron])}]
    set width [$master getWidth]
    set bbox  [$inst getBBox]
    if {$px < ([$bbox xMin] + [$bbox xMax]) / 2} {
      set bx [expr {[$bbox xMin] - $halo - $width}]
    } else {
      set bx [expr {[$bbox xMax] + $halo}]
    }
    $buf setLocation $bx $py
    $buf setPlacementStatus PLACED

    puts [format "sram_clock: %s/%s on %s (%s), fed from %s beside leaf %s, %.1f um away" \
            $inst_name $pin_name $buf_name [$master getName] [$feed getName] [$best getName] \
            [expr {$best_d / double([$block getDbUnitsPerMicron])}]]
    incr n
  }
  global_connect
}
