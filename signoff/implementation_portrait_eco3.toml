# ==============================================================================
# implementation_portrait_eco3.toml : layout and views of the link repairs
# ==============================================================================

# Both grades judge this one build, synthesized from the revision's patched
# sources and laid out by the portrait's stage scripts, spares included

[files]
synth = "build/fuzhou_mmse_portrait_eco3/synth/synth.v"
def   = "build/fuzhou_mmse_portrait_eco3/final/final.def"
gds   = "build/fuzhou_mmse_portrait_eco3/final/final.gds"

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

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

[[rebuilt]]
committed = "views/portrait_eco3/fuzhou_mmse_portrait_eco3.lef"
built     = "build/fuzhou_mmse_portrait_eco3/views/fuzhou_mmse_portrait_eco3.lef"

[[rebuilt]]
committed = "views/portrait_eco3/fuzhou_mmse_portrait_eco3_*.lib"
built     = "build/fuzhou_mmse_portrait_eco3/views/fuzhou_mmse_portrait_eco3_*.lib"

# ------------------------------------------------------------------------------
# Scan and structure
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops are swapped to scan flip-flops after the floorplan and stitched into 16 chains after placement"

[[allow]]
what   = "unread_input"
names  = ["h_data[121]", "h_data[122]", "h_data[123]", "h_data[124]", "h_data[125]", "h_data[126]",
          "h_data[127]", "paddr[0]", "paddr[1]", "pwdata[2]", "pwdata[3]", "pwdata[4]", "pwdata[5]",
          "pwdata[6]", "pwdata[7]", "pwdata[8]", "pwdata[9]", "pwdata[10]", "pwdata[11]", "pwdata[12]",
          "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]",
          "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]",
          "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]",
          "pwdata[31]"]
reason = "the interface specification ignores the spare bits of the H word, the byte offset of the APB address and the unused bits of the write data"
