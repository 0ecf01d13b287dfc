# ==============================================================================
# fuzhou_mmse_eco1.toml : sign-off of the release 1.3 ECO at 1.0 GHz
# ==============================================================================

include = ["signoff/fuzhou_mmse_eco1.limits.toml", "signoff/implementation_eco1.toml", "signoff/goals_eco1.toml"]
design  = "design_eco1.json"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# CORE_PERIOD is the grade's core period in ps, which both constraint files
# read

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "1000" }
