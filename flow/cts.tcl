# ==============================================================================
# cts.tcl : clock trees and timing repair at both corners
# ==============================================================================

source flow/settings.tcl
load_corners place_repair

set_routing_layers -signal $routing_layers
set report_dir $build_dir/cts
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# The platform's clock wire is three times as resistive as M5, on which the
# upper levels of the tree run
set_wire_rc -clock -layer $clock_layer

# LVT buffers keep the insertion delay, and with it the OCV between launch
# and capture, lower than the RVT ones that the builder would pick
clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_max_skew
report_cts -out_file $report_dir/cts.txt

# Port budgets count from the mean clock arrival, which exists from now on
set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement
optimize_mirroring

global_connect

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------

check_placement -verbose

estimate_parasitics -placement
report_corners cts cts

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# The tree builder takes the SRAM clock pins as sinks of the register tree and
# balances them with the registers, so they need no tree of their own. Their
# arrival against the register mean is recorded at each corner.
set block [ord::get_db_block]
set ram_report [open $report_dir/ram_clock.txt w]
foreach corner {ss ff} {
  set mean [mean_clock_arrival clk $corner]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $ram_master} continue
    set pin [get_pins [$inst getName]/clk]
    with_output_to_variable arrival {report_arrival -scene $corner -digits 2 $pin}
    regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $arrival -> early late
    puts $ram_report [format "%s %-40s %7.1f ps from the mean of %.1f ps" \
      $corner [$inst getName] [expr {($early + $late) / 2 - $mean}] $mean]
  }
}
close $ram_report

save_checkpoint cts
