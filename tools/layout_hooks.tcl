# ==============================================================================
# layout_hooks.tcl : laypnr commands beyond OpenROAD's
# ==============================================================================

# Hold repair in laypnr also pads the ends that meet the margin narrowly,
# which cost some 650 buffers on scan and SRAM inputs that had 5 to 22 ps in
# hand. -hold_missed_only repairs the ends that miss the margin, as OpenROAD
# does.
proc repair_hold {margin} {
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $margin -hold_missed_only
  set_dont_use $::hold_cells
}
