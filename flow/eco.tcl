# ==============================================================================
# eco.tcl : timing repair on extracted parasitics, incremental route
# ==============================================================================

source flow/settings.tcl
set clock_tree_built 1
load_corners route

set_routing_layers -signal $routing_layers
set report_dir $build_dir/final
file mkdir $report_dir

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Extraction in this session would drop the router's patches from the wires
# that are written at the end, so the routing stage's own file is read
read_spef $build_dir/route/route.spef
read_sdc  $flow_sdc
report_corners final before

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

proc placement {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

# Fill makes way for new cells and goes back before the detailed route
remove_fillers
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [placement $inst]
}

global_route -start_incremental

repair_timing -setup -setup_margin $eco_setup_margin
repair_hold $eco_hold_margin

detailed_placement

# Nets of new, resized or moved cells lose their wires and are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [placement $inst]} continue
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets routed again"

global_route -end_incremental

filler_placement $fill_cells
global_connect

check_placement -verbose

detailed_route -output_drc $report_dir/drc.rpt -verbose 1
if {[file size $report_dir/drc.rpt] > 0} {
  error "the router left violations, see $report_dir/drc.rpt"
}

set antennas [check_antennas -report_file $report_dir/antenna.rpt]
if {$antennas > 0} {
  error "$antennas antenna violations, see $report_dir/antenna.rpt"
}

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------

save_checkpoint final
write_def     $report_dir/final.def
write_verilog $report_dir/final.v

extract_parasitics -ext_model_file $rc_rules
write_spef $report_dir/final.spef
read_spef  $report_dir/final.spef
read_sdc   $flow_sdc
report_corners final after
