# ==============================================================================
# pending.tcl  Listed figure of an own check's miss
# ==============================================================================

set pending_file [file join [file dirname [file dirname [file normalize [info script]]]] signoff pending]

# The figure that signoff/pending gives for a key, the first word of its
# reason, or "" when no row has that key. A row is the key, spaces and the
# reason; lines that start with # are comments.
proc pending_figure {key} {
  if {![file exists $::pending_file]} {
    error "no file $::pending_file"
  }
  set channel [open $::pending_file]
  set lines   [split [read $channel] \n]
  close $channel
  foreach line $lines {
    if {[string match {#*} [string trimleft $line]] || [string trim $line] eq ""} {
      continue
    }
    if {![regexp {^(\S+)\s+(\S+)} $line -> row_key figure]} {
      error "unreadable row in $::pending_file: $line"
    }
    if {$row_key eq $key} {
      return $figure
    }
  }
  return ""
}

# PASS within the target, OPEN for a miss listed at exactly this figure, and
# FAIL for any other miss or for a row that no longer has a miss under it
proc pending_status {key met figure} {
  set listed [pending_figure $key]
  if {$met} {
    return [expr {$listed eq "" ? "PASS" : "FAIL"}]
  }
  return [expr {$listed eq $figure ? "OPEN" : "FAIL"}]
}
