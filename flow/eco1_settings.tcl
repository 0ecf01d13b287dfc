# ==============================================================================
# eco1_settings.tcl : settings of the release 1.3 ECO
# ==============================================================================

source flow/settings.tcl

# Routed base database and scan netlist of the change, for the update stage
foreach {name variable} {base_db ECO_BASE_DB eco_netlist ECO_SCAN_NETLIST} {
  if {[info exists ::env($variable)]} {
    set $name $::env($variable)
  }
}

# New sinks must lie within this of the mean clock arrival at SS, the window
# that sign-off keeps at the port registers
set eco_sink_window 30

# Where the update costs setup slack, its repair aims at the margin that the
# base layout kept after routing (+46.9 ps at SS), so that the stages it
# touches keep their place in the stage balance
set eco_update_setup_margin 45

# Update of a routed design to a new netlist. OpenROAD has none, and a hook
# of the layout tool supplies it.
proc take_netlist {netlist} {
  error "eco: the layout tool gives no update of a routed design"
}

if {[info exists ::env(ECO_HOOKS)]} {
  source $::env(ECO_HOOKS)
}
