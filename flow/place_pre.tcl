# ==============================================================================
# place_pre.tcl  Sliced registers ahead of global placement
# ==============================================================================

uplevel #0 [list source [file join [file dirname [info script]] slices.tcl]]
::zvt::slices::place
