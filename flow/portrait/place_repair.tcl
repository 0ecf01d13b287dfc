# ==============================================================================
# place_repair.tcl : portrait port buffers and repair, as in the base
# ==============================================================================

# The stage reads nothing of the outline, so the base's script runs on the
# derivative's build folder as it is
source flow/place_repair.tcl
