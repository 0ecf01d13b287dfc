# ==============================================================================
# lift_sram.tcl : deliberate test bug, one G bank off the south edge
# ==============================================================================

source flow/settings.tcl
load_checkpoint place_repair

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# Middle bank of the G buffer
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $ram_master && [string match $g_ram_pattern [$inst getName]]} {
    lappend banks [list [[$inst getBBox] xMin] $inst]
  }
}
if {[llength $banks] != 5} {
  error "fault: [llength $banks] banks in the G buffer, not 5"
}
set bank [lindex [lsort -integer -index 0 $banks] 2 1]

# Lifted 20 um, which leaves it overlapping the rows above it
set box    [$bank getBBox]
set from   [expr {double([$box yMin]) / $dbu}]
set status [$bank getPlacementStatus]
$bank setPlacementStatus PLACED
$bank setLocation [$box xMin] [expr {[$box yMin] + 20 * $dbu}]
$bank setPlacementStatus $status
puts "fault: [$bank getName] moved from y $from to\
  [expr {double([[$bank getBBox] yMin]) / $dbu}] um"

save_checkpoint place_repair
