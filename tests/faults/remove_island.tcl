# ==============================================================================
# remove_island.tcl : deliberate test bug, one spare island removed
# ==============================================================================

source flow/portrait/settings.tcl
set stage $::env(FAULT_CHECKPOINT)
read_libraries
read_db $build_dir/$stage/$stage.odb

set block   [ord::get_db_block]
set removed 0
[$block findNet spare_30_low] setDoNotTouch 0
foreach inst [$block getInsts] {
  if {[string match spare_30_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
odb::dbNet_destroy [$block findNet spare_30_low]
if {$removed != 12} {
  error "fault: island 30 had $removed cells"
}
write_db $build_dir/$stage/$stage.odb
puts "fault: island 30 removed from $stage, $removed cells"
