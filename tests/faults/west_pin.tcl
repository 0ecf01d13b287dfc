# ==============================================================================
# west_pin.tcl : deliberate test bug, eq_valid pin on the west edge
# ==============================================================================

source flow/settings.tcl
load_checkpoint final

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# Same layer, size and height, opposite edge
set port   [$block findBTerm eq_valid]
set shape  [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set layer  [[$shape getTechLayer] getName]
set width  [expr {double([$shape dx]) / $dbu}]
set height [expr {double([$shape dy]) / $dbu}]
set y      [expr {double([$shape yMin] + [$shape yMax]) / 2 / $dbu}]
set from   [expr {double([$shape xMin]) / $dbu}]
place_pin -pin_name eq_valid -layer $layer -location [list 0 $y] -pin_size [list $width $height] \
  -force_to_die_boundary

set moved [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
puts "fault: eq_valid on $layer moved from x $from to\
  [expr {double([$moved xMin]) / $dbu}] um"

save_checkpoint final
