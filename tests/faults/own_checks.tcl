# deliberate test fault: SLVT excess, a moved sliced register and a broken scan chain
# ==============================================================================
# own_checks.tcl  Faulted copy of a placed database
# ==============================================================================

read_db $::env(ZVT_ODB)
set block [ord::get_db_block]
set db    [ord::get_db]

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
set register [$block findInst {u_input.port_data\[0\]$_DFF_P_}]
lassign [$register getLocation] x y
$register setPlacementStatus PLACED
$register setLocation [expr {$x + [ord::microns_to_dbu 3.0]}] $y

# Scan input of one flop on chain 3 left open
set flop [$block findInst {u_follower.claim_odd\[51\]$_DFF_P_}]
[$flop findITerm SI] disconnect

write_db $::env(ZVT_FAULT_ODB)
puts "faulted: $swapped cells to SLVT, [$register getName] moved 3 um, SI of [$flop getName] open"
