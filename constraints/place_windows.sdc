# ==============================================================================
# place_windows.sdc : placement repair's bounds for the three short-window stages
# ==============================================================================

# Layout only: placement repair reads this after its first pass, with ideal
# clocks. The first pass keeps a setup margin of 100 ps, which holds the
# stages whose window ends 150 ps before the period, but not the three of the
# apply datapath whose window ends 200 ps before it (block specification,
# section 11.2): on the netlist with the clock gates of release 1.1 it left
# stage A4 32.4 ps past its window, since its slack of 107.7 ps met the
# margin. These three stages get a bound on their paths, which replaces the
# period for them alone, and a second pass with no margin. The bound is the
# period less 150 ps, and the timer takes the uncertainty (30 ps) and the
# end's setup time (about 30 ps at a flip-flop, 50 ps at an SRAM input) off
# it, so the pass ends these paths about 210 ps before the period at a
# flip-flop and 230 ps at an SRAM input, inside the end of the window.
set window_bound [expr {$::env(CORE_PERIOD) - 150}]

# A2, row address, to the SRAM inputs and the read bank register
set_max_delay $window_bound -from [get_cells u_apply.port_block*] \
  -to [concat [get_pins u_g_buffer.g_bank*.u_sram.u_ram/*_in*] [get_cells u_apply.rd_bank*]]

# A3, row fetch
set_max_delay $window_bound -from [get_cells u_g_buffer.g_bank*.u_sram.u_ram] \
  -to [get_cells {u_apply.lane_filter* u_apply.spare_filter*}]

# A4, operand recoding
set_max_delay $window_bound -from [get_cells u_apply.port_data*] -to [get_cells u_apply.operand*]
