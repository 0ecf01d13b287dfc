# ==============================================================================
# place.tcl : global placement
# ==============================================================================

source flow/settings.tcl
load_checkpoint scan_swap

set_routing_layers -signal $routing_layers

# scan_en gets its own tree once the chains are stitched
set_dont_touch [get_nets scan_en]

global_placement -timing_driven -routability_driven -density $place_density

save_checkpoint place
