# ==============================================================================
# utilization.tcl  Starting utilization of the floorplan
# ==============================================================================

set target_percent 53.0
set margin_percent 1.0
set floorplan      build/flow/results/asap7/zvt/base/2_floorplan.odb
set synthesis      build/flow/results/asap7/zvt/base/1_synth.odb
if {[info exists ::env(ZVT_FLOORPLAN_ODB)] && $::env(ZVT_FLOORPLAN_ODB) ne ""} {
  set floorplan $::env(ZVT_FLOORPLAN_ODB)
}
if {[info exists ::env(ZVT_SYNTH_ODB)] && $::env(ZVT_SYNTH_ODB) ne ""} {
  set synthesis $::env(ZVT_SYNTH_ODB)
}

source [file join [file dirname [info script]] pending.tcl]

# An OPEN verdict is a miss listed in signoff/pending and does not fail
proc verdict {status item figure} {
  puts [format "%-4s  %-12s  %s" $status $item $figure]
  if {$status eq "FAIL"} {
    exit 1
  }
}

# Cell area in square microns, physical-only cells left out
proc cell_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set class  [$master getType]
    if {$class in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $class]} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set dbu [$block getDbUnitsPerMicron]
  return [expr {$area / $dbu / $dbu}]
}

# Databases
foreach file [list $floorplan $synthesis] {
  if {![file exists $file]} {
    verdict FAIL utilization "no file $file"
  }
}
if {[catch {read_db $floorplan} message]} {
  verdict FAIL utilization "cannot read $floorplan: $message"
}
set synth_db [odb::dbDatabase_create]
if {[catch {odb::read_db $synth_db $synthesis} message]} {
  verdict FAIL utilization "cannot read $synthesis: $message"
}

# Core area
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) / $dbu * [$core dy] / $dbu}]
if {$core_area <= 0.0} {
  verdict FAIL utilization "no core area in $floorplan"
}

# Utilization
# Placement starts from the floorplan's netlist, with the scan flops swapped in
# and the tie cells added, so that netlist is judged. The synthesized netlist,
# from which the outline was sized, is given beside it.
set synth_area     [cell_area [[$synth_db getChip] getBlock]]
set floorplan_area [cell_area $block]
set percent        [expr {100.0 * $floorplan_area / $core_area}]
set figure         [format "%.1f%%" $percent]
set met            [expr {abs($percent - $target_percent) <= $margin_percent}]
if {[catch {pending_status utilization $met $figure} status]} {
  verdict FAIL utilization $status
}
set text [format "%s (%.0f um2 with scan flops and tie cells over %.0f um2 of core), %.1f%% synthesized, target %.0f%% +- %.1f" \
  $figure $floorplan_area $core_area [expr {100.0 * $synth_area / $core_area}] $target_percent $margin_percent]
if {$status eq "OPEN"} {
  append text ", listed in signoff/pending"
} elseif {$status eq "FAIL" && $met} {
  append text ", met, but signoff/pending still lists a miss"
} elseif {$status eq "FAIL" && [pending_figure utilization] ne ""} {
  append text ", signoff/pending lists [pending_figure utilization]"
}
verdict $status utilization $text
