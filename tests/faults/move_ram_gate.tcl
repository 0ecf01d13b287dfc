# ==============================================================================
# move_ram_gate.tcl : deliberate test bug, one SRAM clock gate in the logic band
# ==============================================================================

source flow/settings.tcl
load_checkpoint place_repair

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# The clock gate of the middle bank of the H buffer
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $ram_master && [string match $h_ram_pattern [$inst getName]]} {
    lappend banks [list [[$inst getBBox] xMin] $inst]
  }
}
if {[llength $banks] != 5} {
  error "fault: [llength $banks] banks in the H buffer, not 5"
}
set bank [lindex [lsort -integer -index 0 $banks] 2 1]
set gate ""
foreach iterm [[[$bank findITerm clk] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set gate [$iterm getInst]
  }
}
if {$gate eq ""} {
  error "fault: [$bank getName] has no clock driver"
}

# Moved 90 um north, where global placement would have put it without the
# floorplan's placement
lassign [$gate getLocation] x y
set status [$gate getPlacementStatus]
$gate setPlacementStatus PLACED
$gate setLocation $x [expr {$y + 90 * $dbu}]
$gate setPlacementStatus $status
puts "fault: [$gate getName] moved from y [expr {double($y) / $dbu}] to\
  [expr {double([lindex [$gate getLocation] 1]) / $dbu}] um"

save_checkpoint place_repair
