# ==============================================================================
# vt_trace.tcl : threshold-voltage share through the clock tree stage
# ==============================================================================

# Runs the portrait's clock tree stage in a scratch folder (BUILD_DIR, with
# the placed database under place_repair/) and counts the cells of each
# threshold voltage before and after each of its placement and repair steps.
proc vt_count {label} {
  set counts {L 0 SL 0 R 0}
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILL|DECAP)} $name]} continue
    if {![regexp {_ASAP7_75t_(L|SL|R)$} $name -> vt]} {
      error "vt: no threshold voltage in $name"
    }
    dict incr counts $vt
    incr cells
  }
  puts [format "vt: %-44s %6d cells, SLVT %6d (%4.1f%%), LVT %6d, RVT %6d" $label $cells \
    [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}] [dict get $counts L] [dict get $counts R]]
}

foreach command {clock_tree_synthesis repair_timing detailed_placement} {
  rename $command vt_$command
  proc $command {args} [string map [list COMMAND $command] {
    vt_count "before COMMAND [lindex $args 0]"
    vt_COMMAND {*}$args
    vt_count "after COMMAND [lindex $args 0]"
  }]
}

source flow/portrait/cts.tcl
