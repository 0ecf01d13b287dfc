# ==============================================================================
# cell_count.tcl : placed cells and their area at one stage
# ==============================================================================
#
# Counts the standard cells of the stage that CHECK_DESIGN names (final by
# default), taps, fill, decaps and SRAMs aside, and sums their area.

source flow/settings.tcl

set design [expr {[info exists ::env(CHECK_DESIGN)] ? $::env(CHECK_DESIGN) : "final"}]
read_libraries
read_db $build_dir/$design/$design.odb

set cells 0
set area  0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock] || [$master isFiller] || [regexp {^(TAPCELL|FILL|DECAP)} $name]} continue
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts [format "cells: %s, %d placed cells, %.1f um2" $design $cells $area]
