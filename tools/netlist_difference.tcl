# ==============================================================================
# netlist_difference.tcl : cells that the ECO netlist keeps, changes and adds
# ==============================================================================

# laypnr's update_netlist takes the base netlist to the ECO netlist and keeps
# every cell that still serves under its base name, so the cells before and
# after pair by name. Reads BASE_NETLIST and ECO_NETLIST.
source flow/settings.tcl
read_libraries
read_verilog $::env(BASE_NETLIST)
link_design $design_top

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

update_netlist $::env(ECO_NETLIST)

set kept 0
set changed 0
set added 0
set added_registers 0
set after {}
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  dict set after $name 1
  if {![dict exists $before $name]} {
    incr added
    if {[string match DFF* $master] || [string match SDF* $master] || [string match ICG* $master]} {
      incr added_registers
    }
  } elseif {[dict get $before $name] eq $master} {
    incr kept
  } else {
    incr changed
  }
}
set removed 0
dict for {name master} $before {
  if {![dict exists $after $name]} {
    incr removed
  }
}
puts "difference: [dict size $before] cells in the base netlist, [dict size $after] in the ECO netlist"
puts "difference: $kept kept, $changed changed, $removed removed, $added added ($added_registers flip-flops and clock gates)"
