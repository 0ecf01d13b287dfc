# ==============================================================================
# faults_portrait.toml : planted faults for the portrait's own checks
# ==============================================================================

# ------------------------------------------------------------------------------
# Spare islands
# ------------------------------------------------------------------------------

[[fault]]
name    = "removed_island"
build   = "make plant_removed_island"
command = "make portrait_as_built_check_spares_routed"
says    = "no complete island within 1 um of grid point"
needs   = ["build/fuzhou_mmse_portrait/final/final.odb"]

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

[[fault]]
name    = "portrait_cut_chain"
build   = "tclsh tests/faults/cut_chain.tcl build/fuzhou_mmse_portrait/final/final.v"
command = "make portrait_check_scan"
says    = "does not shift with clk alone"
needs   = ["build/fuzhou_mmse_portrait/final/final.v"]
