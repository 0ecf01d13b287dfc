# ==============================================================================
# final.tcl : portrait ECO database, netlist, parasitics and reports
# ==============================================================================

source flow/portrait/settings.tcl
set clock_tree_built 1
set report_dir $build_dir/final

define_corners ss ff
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty -corner ss $lib
}
foreach lib $fast_libs {
  read_liberty -corner ff $lib
}
read_def $report_dir/final.def
read_sdc $flow_sdc
source $platform_dir/setRC.tcl

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_placement -verbose

set antennas [check_antennas -report_file $report_dir/antenna.rpt]
if {$antennas > 0} {
  error "$antennas antenna violations, see $report_dir/antenna.rpt"
}

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------

save_checkpoint final
write_verilog $report_dir/final.v

extract_parasitics -ext_model_file $rc_rules
write_spef $report_dir/final.spef
read_spef  $report_dir/final.spef
read_sdc   $flow_sdc
report_corners final after
