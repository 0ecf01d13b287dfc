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

# The second pass of placement repair, against the bounds of the stages whose
# window ends at 800 ps, changes the cells of the failing paths alone. Without
# -few_cells laypnr sizes every cell again before detailed routing whenever
# an end fails, and in a trial that took stage E6 to 520.9 ps, below its
# window of 650 to 850 ps.
proc repair_stage_windows {} {
  repair_timing -setup -setup_margin 0 -few_cells
}
