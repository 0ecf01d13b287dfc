# ==============================================================================
# fuzhou_mmse_portrait.toml : sign-off of the portrait derivative at 1.0 GHz
# ==============================================================================

include = ["signoff/fuzhou_mmse_portrait.limits.toml", "signoff/implementation_portrait.toml", "signoff/faults_portrait.toml"]
design  = "design_eco1.json"

# The sources and bench are those of release 1.3, as its ECO configurations
# read them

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
