# ==============================================================================
# flow.sdc : layout constraints of fuzhou_mmse, both modes at once
# ==============================================================================

source constraints/func.sdc

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Layout repairs hold on the shift paths too, which the functional case
# analysis hides, so scan_en is left free. Shift hold is the same at any
# period, and its setup is easy at the functional one. The scan_en tree is
# timed here against the functional clock and port budget, which is harder
# than its shift budget of 3 ns at 10 ns.
unset_case_analysis [get_ports scan_en]

# Free, scan_en also reaches the pclk flip-flops through the crossing bound
# of one core period, which no mode has: the functional mode holds it at 0,
# and the shift mode times it against the pclk shift clock. The bound would
# steer setup repair onto the scan_en tree, so only its hold check stays.
set_false_path -setup -from [get_ports scan_en] -to [get_clocks pclk]

# ------------------------------------------------------------------------------
# SRAM inputs
# ------------------------------------------------------------------------------

# Sign-off's extraction gave the SRAM write data at FF about 6 ps less hold
# slack than the router's parasitics, so the layout keeps that much more
# hold uncertainty at the SRAM clock pins
set_clock_uncertainty -hold 16 [get_pins *.u_sram.u_ram/clk]
