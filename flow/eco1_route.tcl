# ==============================================================================
# eco1_route.tcl : detailed route of the updated ECO database
# ==============================================================================

source flow/eco1_settings.tcl
set clock_tree_built 1
load_corners eco1_update

set_routing_layers -signal $routing_layers
set report_dir $build_dir/route
file mkdir $report_dir

# Fill the gaps that the new cells left, before the router as in the base
filler_placement $fill_cells
global_connect
check_placement -verbose

detailed_route -output_drc $report_dir/drc.rpt -verbose 1
if {[file size $report_dir/drc.rpt] > 0} {
  error "the router left violations, see $report_dir/drc.rpt"
}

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
