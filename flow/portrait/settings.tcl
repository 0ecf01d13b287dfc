# ==============================================================================
# settings.tcl : layout settings of the portrait derivative
# ==============================================================================

# Libraries, cells, grid, scan, tree and repair settings are the base's
source flow/settings.tcl

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Core for 56% of the routed design at 1:1.5 upright. A die of exactly 1.5
# needs a row count of 1 modulo 3, with 10 n / 3 - 40 / 3 sites.
set core_sites 2990
set core_rows  901

# SRAM rows of five, flush with the east edge of the core: the single SRAM,
# whose pin edge faces a channel of its own on its west side, then two pairs.
# Orientations from west to east put every pin edge on a channel and the read
# data towards the logic band.
set south_orients {MX R180 MX R180 MX}
set north_orients {R0 MY R0 MY R0}

# Pins by edge, in bit order along each run. The south and north pins stand
# in the logic strips west of the SRAM rows.
set south_ports  {rx_block* rx_data* rx_valid rx_ready h_valid h_ready h_data*}
set north_ports  {eq_valid eq_ready eq_data*}
set south_layers {M5 M7}
set north_layers {M5 M7}
set west_layers  {M4 M6}
set pin_margin   1.0
