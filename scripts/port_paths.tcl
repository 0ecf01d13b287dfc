# ==============================================================================
# port_paths.tcl : setup slack of the input ports, routed, at SS
# ==============================================================================
#
# Times the routed design with its extracted parasitics and the functional
# constraints at SS, port budgets counted from the mean clock arrival, and
# prints the worst setup slack from each group of input ports of the H link
# and the vector link, with the register where that path ends. A group with
# no timed path stops the script with an error.

source flow/settings.tcl
set clock_tree_built 1
load_checkpoint final
set_propagated_clock [all_clocks]
read_spef $build_dir/final/final.spef

set period [get_property [get_clocks clk] period]
puts [format "ports: core period %.0f ps, SS, routed" $period]

foreach {group pattern} {
  h_valid  h_valid
  h_data   h_data[*]
  rx_valid rx_valid
  rx_data  rx_data[*]
  rx_block rx_block[*]
} {
  set paths [find_timing_paths -from [get_ports $pattern] -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    error "ports: no timed path from $group"
  }
  set path [lindex $paths 0]
  puts [format "ports: %-9s setup slack %7.1f ps  from %-14s to %s" $group \
    [sta::time_sta_ui [$path slack]] [get_full_name [[[$path path] start_path] pin]] \
    [get_full_name [[$path path] pin]]]
}
