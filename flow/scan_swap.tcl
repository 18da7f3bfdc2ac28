# ==============================================================================
# scan_swap.tcl  Plain flip-flops to scan flip-flops
# ==============================================================================

# scan_replace does not serve ASAP7, so each DFFHQNxN is built again as the
# SDFHxN of its flavour, under its own name. SI stays open for scan_stitch.tcl.

namespace eval ::scan {}

# The flow sources this file in its global scope, so the work runs in a
# procedure to keep its variables to itself.
proc ::scan::swap {plain_stages} {
  set block [ord::get_db_block]
  set db    [ord::get_db]

  set scan_enable [$block findBTerm scan_en]
  if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
    utl::error FLW 950 "scan_swap: no port scan_en"
  }
  set scan_enable_net [$scan_enable getNet]
  set top_module      [$block getTopModule]

  # Flip-flops to swap
  set swaps     {}
  set kept      {}
  set unscanned {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF|DHL|DLL)} $master_name] || [string match SDFH* $master_name]} {
      continue
    }
    set keep_plain 0
    foreach pattern $plain_stages {
      if {[string match $pattern [$inst getName]]} {
        set keep_plain 1
      }
    }
    if {$keep_plain} {
      lappend kept $inst
    } elseif {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavour]} {
      set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_${flavour}]
      if {$scan_master eq "NULL"} {
        utl::error FLW 951 "scan_swap: no SDFH${drive}_ASAP7_75t_${flavour} for [$inst getName]"
      }
      lappend swaps $inst $scan_master
    } else {
      lappend unscanned "[$inst getName] ($master_name)"
    }
  }

  # A register without a scan twin would leave a hole in the chains, so it
  # stops the flow here rather than at the chain check.
  if {[llength $unscanned] > 0} {
    utl::error FLW 952 "scan_swap: [llength $unscanned] registers without a scan twin, first [lindex $unscanned 0]"
  }
  if {[llength $kept] == 0} {
    utl::error FLW 953 "scan_swap: no reset synchronizer stage matches $plain_stages"
  }
  if {[llength $swaps] == 0} {
    utl::error FLW 954 "scan_swap: no DFFHQN flip-flop found"
  }

  # swapMaster wants equal pin lists, and SDFH has two pins more, so each flop
  # is destroyed and created again with its name, place and nets.
  foreach {inst scan_master} $swaps {
    set name        [$inst getName]
    set orient      [$inst getOrient]
    set location    [$inst getLocation]
    set status      [$inst getPlacementStatus]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    if {[$inst getModule] ne $top_module} {
      utl::error FLW 955 "scan_swap: $name is inside a module; the swap needs a flat database"
    }

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable_net
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }

  utl::info FLW 956 "scan_swap: [expr {[llength $swaps] / 2}] flip-flops now scan flip-flops, [llength $kept] reset synchronizer stages kept plain"
}

# Reset synchronizer stages stay plain
::scan::swap {*u_core_reset[./]* *u_ring_reset[./]*}
