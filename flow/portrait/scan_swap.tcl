# ==============================================================================
# scan_swap.tcl : portrait scan twins, as in the base
# ==============================================================================

# The stage reads nothing of the outline, so the base's script runs on the
# derivative's build folder as it is
source flow/scan_swap.tcl
