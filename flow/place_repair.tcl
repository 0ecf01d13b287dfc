# ==============================================================================
# place_repair.tcl : port buffers, design and timing repair, legal placement
# ==============================================================================

source flow/settings.tcl
load_checkpoint scan_stitch

set_routing_layers -signal $routing_layers
set report_dir $build_dir/place_repair
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement

# The port buffers stay as placed and sized: sign-off requires a buffer at
# every port, and a repair that resizes one into a delay cell or removes it
# loses the port's drive and its slew at the far loads. Delay for hold goes
# behind them instead.
set before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] 1
}
buffer_ports
set port_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend port_buffers [$inst getName]
  }
}
if {[llength $port_buffers] == 0} {
  error "buffer_ports added no buffers"
}
set_dont_touch [get_cells $port_buffers]
puts "place_repair: [llength $port_buffers] port buffers kept as they are"

repair_design

estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin

# The margin holds the stages whose window ends at 850 ps; the three that end
# at 800 ps get bounds of their own and a second pass
read_sdc $place_sdc
estimate_parasitics -placement
repair_stage_windows

detailed_placement
optimize_mirroring

global_connect

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_placement -verbose

foreach net {VDD VSS} {
  check_power_grid -net $net
}

set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "$unconnected supply pins are on no net"
}

# Every endpoint must be timed: a gap in the constraints stops the flow here
estimate_parasitics -placement
check_setup -verbose > $report_dir/check_setup.txt
if {[file size $report_dir/check_setup.txt] > 0} {
  error "constraints leave gaps, see $report_dir/check_setup.txt"
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_worst_slack -max -digits 1 >  $report_dir/timing.txt
report_tns -max -digits 1         >> $report_dir/timing.txt
report_design_area                >> $report_dir/timing.txt
report_checks -path_delay max -group_path_count 5 -digits 1 > $report_dir/paths.txt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $report_dir/electrical.txt

save_checkpoint place_repair
write_def     $report_dir/place_repair.def
write_verilog $report_dir/place_repair.v
