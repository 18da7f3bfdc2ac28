# ==============================================================================
# detail_place_pre.tcl  Sliced registers legal again after resizing
# ==============================================================================

uplevel #0 [list source [file join [file dirname [info script]] slices.tcl]]
::zvt::slices::repack
