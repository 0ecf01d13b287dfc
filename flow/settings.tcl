# ==============================================================================
# settings.tcl : layout settings of fuzhou_mmse by stage
# ==============================================================================

set design_top   fuzhou_mmse
set build_dir    $::env(BUILD_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7

set_thread_count $::env(FLOW_THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

set tech_lef  $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/fakeram_256x128.lef]

set slow_libs {}
foreach vt {LVT SLVT RVT} {
  lappend slow_libs \
    $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend slow_libs $platform_dir/lib/NLDM/fakeram_256x128.lib

set fast_libs {}
foreach vt {LVT SLVT RVT} {
  lappend fast_libs \
    $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}

# The SRAM has a typical view only, which both corners share
lappend fast_libs $platform_dir/lib/NLDM/fakeram_256x128.lib

set func_sdc constraints/func.sdc
set flow_sdc constraints/flow.sdc
set place_sdc constraints/place_windows.sdc

# Cells that the layout steps must not add
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx*
  DFFHQNx*_ASAP7_75t_SL DFFHQNx*_ASAP7_75t_R
}

# The pattern *xp* bars the kit's hold delay cells too. They are freed for
# hold repair alone, where one of them replaces a string of small buffers.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

proc repair_hold {margin} {
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $::hold_cells
}

# Second pass of placement repair, against the bounds of the stages whose
# window ends at 800 ps (constraints/place_windows.sdc), with no margin. A
# hook of the layout tool may narrow it to the cells of the failing paths.
proc repair_stage_windows {} {
  repair_timing -setup -setup_margin 0
}

proc read_libraries {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

# How much area repair may spend for a share of the period. OpenROAD's
# repair has no such price, and a hook of the layout tool may set one.
proc set_repair_price {} {}

proc load_checkpoint {stage} {
  read_libraries
  read_db $::build_dir/$stage/$stage.odb
  set_repair_price
  read_sdc $::func_sdc
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
}

proc save_checkpoint {stage} {
  file mkdir $::build_dir/$stage
  write_db $::build_dir/$stage/$stage.odb
}

# Stages from the clock tree on time the slow corner for setup and both for
# hold, with scan_en free so that shift paths are repaired too. Port budgets
# count from the mean clock arrival once ::clock_tree_built is set.
proc load_corners {stage} {
  define_corners ss ff
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach lib $::slow_libs {
    read_liberty -corner ss $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner ff $lib
  }
  read_db $::build_dir/$stage/$stage.odb
  set_repair_price
  read_sdc $::flow_sdc
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
}

# Slack of each group at both corners, the worst paths and the limits
proc report_corners {stage step} {
  set dir     $::build_dir/$stage
  set summary $dir/${step}_timing.txt
  file delete $summary
  foreach corner {ss ff} {
    puts "$step: setup and hold at $corner"
    foreach side {max min} {
      report_checks -path_delay $side -scenes $corner -format slack_only
      report_checks -path_delay $side -scenes $corner -format slack_only >> $summary
    }
  }
  report_tns          >> $summary
  report_tns -min     >> $summary
  report_design_area  >> $summary
  report_checks -path_delay max -scenes ss -group_path_count 5 -digits 1 > $dir/${step}_setup_paths.txt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $dir/${step}_hold_paths.txt
  report_check_types -violators -max_slew -max_capacitance -max_fanout > $dir/${step}_electrical.txt
}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Core for 56% on the routed design at 1.5:1, sized for LANES = 3
set site        asap7sc7p5t
set site_width  0.054
set row_height  0.270
set core_sites  4490
set core_rows   596
set core_margin 1.08

# SRAM row, H buffer west and G buffer east
set ram_master     fakeram_256x128
set h_ram_pattern  u_h_buffer.*
set g_ram_pattern  u_g_buffer.*
set ram_channel    10.0
set ram_halo_x     1.08
set ram_halo_y     2.16

# Each SRAM's clock gate, placed beside its clock pin
set ram_gate_master ICGx4_ASAP7_75t_L

# Pins by edge, the rest north, as the floorplan check finds them. Their
# positions are those of release 1.0 (flow/pins.tcl).
set west_ports     {h_* rx_*}
set east_ports     {eq_*}

set tap_cell     TAPCELL_ASAP7_75t_L
set tap_distance 25

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set supply_width     1.2
set supply_pitch     10.8
set rail_strap_width 0.12

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_chains        16
set scan_apb_chain     15
set scan_swap          {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
                        DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
                        DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}
set sync_first_stage   *.stage1*
set scan_enable_fanout 24
set scan_enable_buffer BUFx4f_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set routing_layers M2-M7

# Placement repair keeps 100 ps of setup in hand, so that every datapath
# stage whose window ends at 850 ps lies inside it before the clock tree and
# the hold buffers take their share; the three that end at 800 ps have bounds
# of their own (place_sdc). Without a margin the multiply, sum and
# reciprocal stages sat at 860 to 900 ps, and with 80 ps the sum and slice
# stage sat at 851.9 ps on the outline for 56%.
set place_setup_margin 100
set place_density  0.60

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Times in ps. The skew limit stays inside sign-off's window of 30 ps around
# the mean arrival, which the port registers must keep.
set clock_layer    M5
set clock_buffers  {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
                    BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_max_skew 20

# The scan paths meet hold narrowly at FF, so every ps of hold margin costs
# some hundreds of buffers. Extracted hold in the flow came within 1 ps of
# sign-off's, so small margins serve.
set setup_margin   10
set hold_margin    5

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# A setup miss beyond this at global route is not left to the detailed router
set route_setup_limit -20
set rc_rules          $platform_dir/rcx_patterns.rules

# Each threshold voltage needs fill of its own implant. The decaps come first
# because they take a tenth of the instances that plain fillers need.
set fill_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_*
                DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_*
                FILLERxp5_ASAP7_75t_*}

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

set eco_setup_margin 5
set eco_hold_margin  5

# ------------------------------------------------------------------------------
# Tool hooks
# ------------------------------------------------------------------------------

# Commands of the layout tool beyond OpenROAD's, kept with the tool setup
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
