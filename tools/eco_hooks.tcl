# ==============================================================================
# eco_hooks.tcl : laypnr commands of the release 1.3 ECO
# ==============================================================================

# update_layout keeps the cells and wires that still serve, then places,
# repairs and globally routes the new ones. It is timed on its own
# extraction, with the flow's constraints read again once the netlist is in.
proc take_netlist {netlist} {
  update_layout -sdc $::flow_sdc -extract_args [list -ext_model_file $::rc_rules] \
    -setup_margin $::eco_update_setup_margin $netlist
}
