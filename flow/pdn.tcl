# ==============================================================================
# pdn.tcl : M8 and M9 supply mesh and its stacks
# ==============================================================================

source flow/settings.tcl
load_checkpoint floorplan

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Rails run parallel to M8, so narrow M5 straps under the M9 straps collect
# them and meet M8 at each crossing. The mesh itself is M8 and M9.
set supply_offset [expr {$supply_pitch / 4}]
add_pdn_stripe -grid core -layer M5 -width $rail_strap_width \
  -spacing [expr {$supply_pitch / 2 - $rail_strap_width}] -pitch $supply_pitch -offset $supply_offset
add_pdn_stripe -grid core -layer M8 -width $supply_width \
  -spacing [expr {$supply_pitch / 2 - $supply_width}] -pitch $supply_pitch -offset $supply_offset
add_pdn_stripe -grid core -layer M9 -width $supply_width \
  -spacing [expr {$supply_pitch / 2 - $supply_width}] -pitch $supply_pitch -offset $supply_offset \
  -extend_to_boundary

# Cut pitches of 80 and 114 nm keep the stacked V5 to V8 cuts at the rule's
# spacing. Four rows of cuts keep the M6 pads of the M5 to M8 stacks at 294 nm,
# under the M6 limit of 640 nm (M6.W.2); a full stack left pads of 1.17 um.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.08 -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# SRAM pins
# ------------------------------------------------------------------------------

# The SRAM supply pins are M4 bars across the macro, met by the M5 straps
define_pdn_grid -name ram -voltage_domains CORE -macro -cells $ram_master \
  -grid_over_boundary
add_pdn_connect -grid ram -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_checkpoint pdn
