# ------------------------------------------------------------------------------
# utilization.tcl : cell and macro area over the core
# ------------------------------------------------------------------------------

# Cells, taps and macros count, while fill and decap cells (CORE SPACER) do not.
proc placed_area_um2 {block} {
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {$area / $dbu / $dbu}]
}

proc core_area_um2 {block} {
  set dbu  [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  if {[$core dx] == 0 || [$core dy] == 0} {
    error "utilization: the block has no core area"
  }
  return [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
}

proc utilization {block} {
  return [expr {[placed_area_um2 $block] / [core_area_um2 $block]}]
}

# Run alone on a database: UTILIZATION_DB=X.odb openroad -exit utilization.tcl
if {[info exists ::env(UTILIZATION_DB)]} {
  read_db $::env(UTILIZATION_DB)
  set block [ord::get_db_block]
  puts [format "cells and macros %.1f um2, core %.1f um2, utilization %.2f%%" \
    [placed_area_um2 $block] [core_area_um2 $block] [expr {100.0 * [utilization $block]}]]
}
