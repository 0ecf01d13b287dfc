# ==============================================================================
# fuzhou_mmse_portrait_eco3_g1100.limits.toml : limits of the portrait's repair ECO at 1.1 GHz
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 3.0 }

[timing]
max_delay_ns = 0.909

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = ["pclk"]
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# H link
[[timing.port]]
name     = ["h_valid", "h_data"]
modes    = ["func"]
input_ns = [0.0, 0.400]

# Received vectors
[[timing.port]]
name     = ["rx_valid", "rx_data", "rx_block"]
modes    = ["func"]
input_ns = [0.0, 0.450]

# APB
[[timing.port]]
name      = ["presetn", "psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr"]
modes     = ["func"]
input_ns  = [0.0, 2.500]
output_ns = [0.0, 2.500]

# Other core clock ports
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.000]
output_ns = [0.0, 3.000]

# Drive and load
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# Outline no larger than the base's, at 56% utilization
[[goal]]
figure = "die_area_um2"
max    = 40450

# Workload power at TT at 1.1 GHz, with the SRAM clocks gated
[[goal]]
figure = "power_mw"
max    = 50

# Portrait outline, 1:1.5
[[goal]]
figure = "die_aspect"
value  = "die_height_um / die_width_um"
min    = 1.485
max    = 1.515

[[goal]]
figure = "bench_slot_cycles"
max    = 50000

[[goal]]
figure = "bench_max_filter_latency"
max    = 160

[[goal]]
figure = "bench_max_apply_latency"
max    = 24

[[goal]]
figure = "bench_vector_interval"
max    = 8.0
