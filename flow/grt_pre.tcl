# ==============================================================================
# grt_pre.tcl  Sliced registers kept in their columns; global routing layer adjustments
# ==============================================================================

# The repairs after global routing resize cells and legalize with
# detailed_placement, which moves no FIRM register. A sliced register that was
# widened could then overlap its neighbour, so every legalization of this stage
# first shifts such a register to the nearest free site of its row.
uplevel #0 [list source [file join [file dirname [info script]] slices.tcl]]

if {[info commands ::zvt::dpl_unwrapped] eq ""} {
  rename ::detailed_placement ::zvt::dpl_unwrapped
  proc ::detailed_placement {args} {
    ::zvt::slices::repack
    ::zvt::dpl_unwrapped {*}$args
  }
}

# Layer adjustments for global routing (ZVT_GRT_ADJUST: layer and value pairs)
foreach {layer adjust} $::env(ZVT_GRT_ADJUST) {
  set_global_routing_layer_adjustment $layer $adjust
  puts "zvt: global routing adjustment $adjust on $layer"
}
