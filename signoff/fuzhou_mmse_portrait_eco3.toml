# ==============================================================================
# fuzhou_mmse_portrait_eco3.toml : sign-off of the portrait's link repairs at 1.0 GHz
# ==============================================================================

include = ["signoff/fuzhou_mmse_portrait_eco3.limits.toml", "signoff/implementation_portrait_eco3.toml", "signoff/faults_portrait_eco3.toml"]
design  = "design_eco3.json"

# The sources and bench are release 1.5 part B's with the patches of the
# revision (eco/eco3), applied to a copy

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
