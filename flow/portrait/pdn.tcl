# ==============================================================================
# pdn.tcl : portrait supply mesh, the base's grid on the new outline
# ==============================================================================

# The stage reads nothing of the outline, so the base's script runs on the
# derivative's build folder as it is
source flow/pdn.tcl
