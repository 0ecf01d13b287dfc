# ==============================================================================
# synth.tcl : gatesyn synthesis of fuzhou_mmse
# ==============================================================================

# Words: output folder, top, LANES (- for a unit without it), threads,
# constraints, then the sources
lassign $argv out_dir top lanes threads sdc
set sources [lrange $argv 5 end]

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# LVT first sets the units; the SRAM view comes last
foreach vt {LVT SLVT RVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
read_liberty $lib_dir/fakeram_256x128.lib

read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef -library [list \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/fakeram_256x128.lef]

set_thread_count $threads

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# Flip-flops are LVT DFFHQNx1 to x3 only, since each has an SDFH scan twin.
# The smallest gates stay barred as in the kit's flow, to ease pin crowding.
set_dont_use [list \
  *x1p*_ASAP7* *xp*_ASAP7* \
  SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx* \
  DFFHQNx*_ASAP7_75t_SL DFFHQNx*_ASAP7_75t_R \
  TAPCELL* FILLER* DECAP*]

# ------------------------------------------------------------------------------
# Registers and hierarchy
# ------------------------------------------------------------------------------

# Every register of the RTL keeps its name and polarity for the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Modules stay only as name prefixes, so cells can be counted by unit
set_keep_hierarchy -all -across

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set parameters {}
if {$lanes ne "-"} {
  lappend parameters -parameter LANES=$lanes
}
read_rtl -top $top {*}$parameters $sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

report_results              > $out_dir/synth_results.txt
report_estimate             > $out_dir/synth_estimate.txt
report_cell_usage           > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt

write_netlist -flat -paths $out_dir/synth.v
