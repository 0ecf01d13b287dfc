# ==============================================================================
# fuzhou_mmse_eco1_g1100.toml : sign-off of the release 1.3 ECO at 1.1 GHz
# ==============================================================================

include = ["signoff/fuzhou_mmse_eco1_g1100.limits.toml", "signoff/implementation_eco1.toml", "signoff/goals_eco1.toml"]
design  = "design_eco1_g1100.json"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# CORE_PERIOD is the grade's core period in ps, which both constraint files
# read

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "909" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "909" }
