# ==============================================================================
# faults.toml : planted faults for the project's own checks
# ==============================================================================

# ------------------------------------------------------------------------------
# Stage slack
# ------------------------------------------------------------------------------

[[fault]]
name    = "slow_stage_placed"
build   = "make plant_slow_stage_placed"
command = "make as_built_check_stages"
says    = "FAIL  u_filter_engine.u_reciprocal."
needs   = ["build/fuzhou_mmse/place_repair/place_repair.odb"]

[[fault]]
name    = "slow_stage_routed"
build   = "make plant_slow_stage_routed"
command = "make as_built_check_stages_routed"
says    = "FAIL  u_filter_engine.u_reciprocal."
needs   = ["build/fuzhou_mmse/final/final.odb", "build/fuzhou_mmse/final/final.spef"]

# ------------------------------------------------------------------------------
# Floorplan and scan targets
# ------------------------------------------------------------------------------

[[fault]]
name    = "lifted_sram"
build   = "make plant_lifted_sram"
command = "make as_built_check_floorplan"
says    = "off the south edge"
needs   = ["build/fuzhou_mmse/place_repair/place_repair.odb"]

[[fault]]
name    = "moved_ram_gate"
build   = "make plant_moved_ram_gate"
command = "make as_built_check_floorplan"
says    = "um up from the clock pin of"
needs   = ["build/fuzhou_mmse/place_repair/place_repair.odb"]

[[fault]]
name    = "west_pin"
build   = "make plant_west_pin"
command = "make as_built_check_floorplan_routed"
says    = "1 ports off their edge eq_valid"
needs   = ["build/fuzhou_mmse/final/final.odb"]

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

[[fault]]
name    = "cut_chain"
build   = "make plant_cut_chain"
command = "make check_scan"
says    = "does not shift with clk alone"
needs   = ["build/fuzhou_mmse/final/final.v"]

# ------------------------------------------------------------------------------
# Control outputs after reset
# ------------------------------------------------------------------------------

[[fault]]
name    = "eq_valid_no_reset"
patch   = "tests/faults/eq_valid_no_reset.patch"
command = "make check_reset_x"
says    = "reset_x: eq_valid is x"

[[fault]]
name    = "pslverr_no_reset"
build   = "make plant_pslverr_no_reset"
command = "make check_reset_x_netlist"
says    = "reset_x: pslverr is x"
needs   = ["build/fuzhou_mmse/final/final.v"]

# ------------------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------------------

[[fault]]
name    = "short_arc"
build   = "make plant_short_arc"
command = "make as_built_check_views"
says    = "views: FAIL ss"
needs   = ["build/fuzhou_mmse/views/fuzhou_mmse.v", "build/fuzhou_mmse/views/fuzhou_mmse.spef",
           "build/fuzhou_mmse/views/fuzhou_mmse_ss.lib", "build/fuzhou_mmse/views/fuzhou_mmse_ff.lib"]
