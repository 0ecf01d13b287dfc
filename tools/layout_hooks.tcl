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

# laypnr's repair prices 1 % of the period at 1.2 % of area unless told
# otherwise. At the 0.909 ns period it stopped after the clock tree with the
# clock missed by 52 ps and 15,300 um2 of the core free (RSZ-9933, which
# names this setting). At 10 % every stage closed with about 50 ps in hand
# after routing, for 0.1 % more area and SLVT on a quarter of the cells.
proc set_repair_price {} {
  set_opt_config -area_per_period 10
}
