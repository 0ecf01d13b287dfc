# ==============================================================================
# floorplan.tcl : portrait outline, SRAM rows, pins and taps
# ==============================================================================

source flow/portrait/settings.tcl

read_libraries
read_verilog $build_dir/synth/synth.v
link_design $design_top
read_sdc $func_sdc

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set core_width  [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set core_left   $core_margin
set core_bottom $core_margin
set core_right  [expr {$core_left + $core_width}]
set core_top    [expr {$core_bottom + $core_height}]
set die_right   [expr {$core_right + $core_margin}]
set die_top     [expr {$core_top + $core_margin}]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_right $die_top] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# SRAM rows
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set h_rams {}
set g_rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $ram_master} continue
  set name [$inst getName]
  if {[string match $h_ram_pattern $name]} {
    lappend h_rams $name
  } elseif {[string match $g_ram_pattern $name]} {
    lappend g_rams $name
  } else {
    error "SRAM $name belongs to neither buffer"
  }
}
if {[llength $h_rams] != 5 || [llength $g_rams] != 5} {
  error "expected five SRAMs in each buffer, found [llength $h_rams] and [llength $g_rams]"
}

set dbu        [[ord::get_db_tech] getDbUnitsPerMicron]
set ram_cell   [[ord::get_db] findMaster $ram_master]
set ram_width  [expr {double([$ram_cell getWidth]) / $dbu}]
set ram_height [expr {double([$ram_cell getHeight]) / $dbu}]

# A row is the single SRAM behind its channel, then two pairs back to back
# around their channels, and ends at the east edge of the core
set row_width [expr {5 * $ram_width + 3 * $ram_channel}]
set row_left  [expr {$core_right - $row_width}]
set strip_right $row_left

proc place_row {names orients y} {
  set x [expr {$::row_left + $::ram_channel}]
  set channels [list [list $::row_left $x]]
  foreach name $names orient $orients index {0 1 2 3 4} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    set x [expr {$x + $::ram_width}]
    if {$index == 1 || $index == 3} {
      lappend channels [list $x [expr {$x + $::ram_channel}]]
      set x [expr {$x + $::ram_channel}]
    }
  }
  return $channels
}

# The SRAM pins are M4 bars that must lie on M4 tracks. In R0 and MY that
# needs a y of a whole number of M4 pitches, so the north row stands up to
# one pitch below the top of the core.
set m4_pitch 0.048
set south_y  $core_bottom
set north_y  [expr {floor(($core_top - $ram_height) / $m4_pitch + 1e-6) * $m4_pitch}]
set south_channels [place_row [lsort -dictionary $h_rams] $south_orients $south_y]
set north_channels [place_row [lsort -dictionary $g_rams] $north_orients $north_y]
set rams [concat [lsort -dictionary $h_rams] [lsort -dictionary $g_rams]]

foreach name $rams {
  [$block findInst $name] setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------------------

tapcell -distance $tap_distance \
  -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $ram_halo_x -halo_width_y $ram_halo_y

# ------------------------------------------------------------------------------
# SRAM clock gates
# ------------------------------------------------------------------------------

# Each SRAM's clock gate is placed in the channel row that holds the SRAM's
# clock pin, against the end tap on the SRAM's side, and fixed. The rows of
# the single SRAM's channel run on into the logic strip, so a row serves when
# it ends at the SRAM's halo.
set ram_gates {}
foreach name $rams {
  set ram  [$block findInst $name]
  set pin  [$ram findITerm clk]
  set gate ""
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match $ram_gate_master [[$gate getMaster] getName]]} {
    error "the clock pin of SRAM $name is not driven by its clock gate"
  }
  if {[llength [[$pin getNet] getITerms]] != 2} {
    error "the clock gate of SRAM $name drives more than the SRAM"
  }

  set pin_box [$pin getBBox]
  set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set ram_box [$ram getBBox]
  set east    [expr {2 * $pin_x > [$ram_box xMin] + [$ram_box xMax]}]
  set reach   [expr {round(($ram_channel + $ram_halo_x) * $dbu)}]

  set piece ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$pin_y < [$box yMin] || $pin_y >= [$box yMax]} continue
    if {$east && [$box xMin] >= [$ram_box xMax] && [$box xMin] <= [$ram_box xMax] + $reach} {
      set piece $row
    }
    if {!$east && [$box xMax] <= [$ram_box xMin] && [$box xMax] >= [$ram_box xMin] - $reach} {
      set piece $row
    }
  }
  if {$piece eq ""} {
    error "no channel row beside the clock pin of SRAM $name"
  }
  set row_box [$piece getBBox]
  set taps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_cell} continue
    set box [$inst getBBox]
    if {[$box yMin] == [$row_box yMin] && [$box xMin] >= [$row_box xMin] && [$box xMax] <= [$row_box xMax]} {
      lappend taps [list [$box xMin] [$box xMax]]
    }
  }
  set taps  [lsort -integer -index 0 $taps]
  set width [[$gate getMaster] getWidth]
  if {$east} {
    set x [lindex $taps 0 1]
  } else {
    set x [expr {[lindex $taps end 0] - $width}]
  }
  $gate setOrient     [$piece getOrient]
  $gate setLocation   $x [$row_box yMin]
  $gate setPlacementStatus FIRM
  lappend ram_gates [$gate getName]
  puts [format "floorplan: clock gate %s of %s at (%.3f, %.3f), pin at (%.3f, %.3f)" \
    [$gate getName] $name [expr {double($x) / $dbu}] [expr {double([$row_box yMin]) / $dbu}] \
    [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
}

# Soft blockages keep the global placer's logic out of the channels
foreach channel $south_channels {
  create_blockage -soft -region [list [lindex $channel 0] $south_y [lindex $channel 1] \
    [expr {$south_y + $ram_height + $ram_halo_y}]]
}
foreach channel $north_channels {
  create_blockage -soft -region [list [lindex $channel 0] [expr {$north_y - $ram_halo_y}] \
    [lindex $channel 1] $core_top]
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

source flow/portrait/pins.tcl

save_checkpoint floorplan
