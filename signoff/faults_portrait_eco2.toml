# ==============================================================================
# faults_portrait_eco2.toml : planted faults for the portrait ECO's checks
# ==============================================================================

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------

[[fault]]
name  = "eco2_old_id"
build = "make plant_eco2_old_id"
fails = "bench"

# ------------------------------------------------------------------------------
# Masks below M1
# ------------------------------------------------------------------------------

[[fault]]
name    = "eco2_active_moved"
build   = "make plant_eco2_active"
command = "make eco2_as_built_masks"
says    = "1 below M1: Active drawing 11/0"
needs   = ["build/fuzhou_mmse_portrait_eco2/final/final.gds", "build/fuzhou_mmse_portrait/final/final.gds"]
