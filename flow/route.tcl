# ==============================================================================
# route.tcl : global and detailed routing, fill
# ==============================================================================

source flow/settings.tcl
set clock_tree_built 1
load_corners cts

set_routing_layers -signal $routing_layers
set report_dir $build_dir/route
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Without -allow_congestion, any overflow that is left stops the stage here,
# and the congestion report shows where
global_route -guide_file $report_dir/route.guide \
  -congestion_report_file $report_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
report_corners route global

set global_slack [sta::worst_slack -max]
if {$global_slack < $route_setup_limit} {
  error [format "setup slack of %.1f ps at global route, see %s" $global_slack $report_dir/global_setup_paths.txt]
}

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# The technology LEF states no antenna rules and the kit has no diode cell, so
# the routes are checked instead of repaired
set antennas [check_antennas -report_file $report_dir/antenna.rpt]
if {$antennas > 0} {
  error "$antennas antenna violations at global route, see $report_dir/antenna.rpt"
}

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# The decaps hold M1 shapes of their own, so fill goes in before the detailed
# router, which then keeps clear of them
filler_placement $fill_cells
global_connect

check_placement -verbose

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

detailed_route -output_drc $report_dir/drc.rpt -verbose 1
if {[file size $report_dir/drc.rpt] > 0} {
  error "the router left violations, see $report_dir/drc.rpt"
}

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------

set antennas [check_antennas -report_file $report_dir/antenna.rpt]
if {$antennas > 0} {
  error "$antennas antenna violations after detailed route, see $report_dir/antenna.rpt"
}

save_checkpoint route
write_def     $report_dir/route.def
write_verilog $report_dir/route.v

extract_parasitics -ext_model_file $rc_rules
write_spef $report_dir/route.spef
read_spef  $report_dir/route.spef
read_sdc   $flow_sdc
report_corners route detailed
