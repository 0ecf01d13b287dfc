# ==============================================================================
# fuzhou_mmse_portrait_eco2.toml : sign-off of the portrait's metal-only ECO at 1.0 GHz
# ==============================================================================

include = ["signoff/fuzhou_mmse_portrait_eco2.limits.toml", "signoff/implementation_portrait_eco2.toml", "signoff/goals_portrait_eco2.toml", "signoff/faults_portrait_eco2.toml"]
design  = "design_eco2.json"

# The sources and bench are release 1.3's with the patches of the ECO's
# revision (eco/eco2), applied to a copy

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
