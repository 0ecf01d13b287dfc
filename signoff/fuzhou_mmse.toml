# ==============================================================================
# fuzhou_mmse.toml : sign-off of the fuzhou_mmse macro at 1.0 GHz
# ==============================================================================

include = ["signoff/fuzhou_mmse.limits.toml", "signoff/implementation.toml", "signoff/faults.toml"]
design  = "design.json"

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
