# ==============================================================================
# faults_portrait_eco3.toml : planted faults for the link repairs
# ==============================================================================

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------

# h_ready follows the unit's reset register alone, as in revision 0x464D0003
[[fault]]
name  = "eco3_ready_late"
build = "make plant_eco3_ready_late"
fails = "bench"

# An open estimate is never abandoned
[[fault]]
name  = "eco3_no_abandon"
build = "make plant_eco3_no_abandon"
fails = "bench"

# eq_data loads at the edge where a core reset acts, with eq_valid falling
[[fault]]
name  = "eco3_out_load"
build = "make plant_eco3_out_load"
fails = "bench"
