# ==============================================================================
# fuzhou_mmse.toml : sign-off configuration of the fuzhou_mmse macro
# ==============================================================================

include = "signoff/fuzhou_mmse.limits.toml"
design  = "design.json"

[files]
synth = "build/fuzhou_mmse/synth/synth.v"
def   = "build/fuzhou_mmse/final/final.def"
gds   = "build/fuzhou_mmse/final/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.config_req", "u_apb_regs.config_ack", "u_apb_regs.status_req",
          "u_apb_regs.status_ack", "u_apb_regs.cfg_valid"]
reason = "levels of the two four-phase handshakes, and the core's configuration flag that makes the APB side resend"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.message", "u_apb_regs.status_data"]
reason = "held data, loaded by the receiving side only on its synchronized request"
