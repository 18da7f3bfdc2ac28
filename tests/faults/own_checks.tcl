# deliberate test fault: SLVT excess, a moved sliced register, a broken scan chain and an unknown output register
# ==============================================================================
# own_checks.tcl  Faulted copy of a flow database
# ==============================================================================

read_db $::env(ZVT_ODB)
set block [ord::get_db_block]
set db    [ord::get_db]

proc find_instance {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "own_checks fault: no instance $name in $::env(ZVT_ODB)"
  }
  return $inst
}

# Every third LVT cell to SLVT
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} slvt] && $swapped * 3 <= [incr seen]} {
    set master [$db findMaster $slvt]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
      incr swapped
    }
  }
}

# One sliced register 3 um east
set register [find_instance $block {u_input.port_data\[0\]$_DFF_P_}]
lassign [$register getLocation] x y
$register setPlacementStatus PLACED
$register setLocation [expr {$x + [ord::microns_to_dbu 3.0]}] $y

# Scan input of one flop on chain 3 left open
set flop [find_instance $block {u_follower.claim_odd\[51\]$_DFF_P_}]
[$flop findITerm SI] disconnect

# Data input of the cl_ready register left open, behind any output buffers
set net [[$block findBTerm cl_ready] getNet]
set output_flop NULL
while {$output_flop eq "NULL"} {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    error "own_checks fault: no register found behind cl_ready"
  }
  if {[regexp {^(SDF|DFF)} [[$driver getMaster] getName]]} {
    set output_flop $driver
  } else {
    set net [[$driver findITerm A] getNet]
  }
}
[$output_flop findITerm D] disconnect

write_db $::env(ZVT_FAULT_ODB)
puts "faulted: $swapped cells to SLVT, [$register getName] moved 3 um, SI of [$flop getName] open,\
 D of [$output_flop getName] open"
