# ==============================================================================
# floorplan.tcl : outline, SRAM row, pins and taps
# ==============================================================================

source flow/settings.tcl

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
# SRAM row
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
set rams [concat [lsort -dictionary $h_rams] [lsort -dictionary $g_rams]]

set dbu        [[ord::get_db_tech] getDbUnitsPerMicron]
set ram_cell   [[ord::get_db] findMaster $ram_master]
set ram_width  [expr {double([$ram_cell getWidth]) / $dbu}]
set ram_height [expr {double([$ram_cell getHeight]) / $dbu}]

# Pairs sit back to back, and the width left over is split between the west
# and east ends.
set pair_width [expr {2 * $ram_width + $ram_channel}]
set end_space  [expr {($core_width - 5 * $pair_width) / 2}]
set end_space  [expr {floor($end_space / $site_width) * $site_width}]

# The LEF puts every pin on the west edge, with the read data at the bottom.
# The west SRAM of a pair turns by R180 and the east one flips by MX, so that
# both pin edges face the channel and the read data face the logic band.
set channels {}
for {set pair 0} {$pair < 5} {incr pair} {
  set x [expr {$core_left + $end_space + $pair * $pair_width}]
  place_macro -macro_name [lindex $rams [expr {2 * $pair}]] \
    -location [list $x $core_bottom] -orientation R180 -exact
  set channel_left  [expr {$x + $ram_width}]
  set channel_right [expr {$channel_left + $ram_channel}]
  place_macro -macro_name [lindex $rams [expr {2 * $pair + 1}]] \
    -location [list $channel_right $core_bottom] -orientation MX -exact
  lappend channels [list $channel_left $channel_right]
}

foreach name $rams {
  [$block findInst $name] setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------------------

# The channels keep their rows, so that repair, clock and hold buffers can
# stand beside the SRAM pins at the far end of the channel. Each channel row
# is shorter than 14 um and takes its taps as end caps.
tapcell -distance $tap_distance \
  -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $ram_halo_x -halo_width_y $ram_halo_y

# ------------------------------------------------------------------------------
# SRAM clock gates
# ------------------------------------------------------------------------------

# Each SRAM's clock pin lies at the south end of its channel, some 86 um below
# the logic band, and is driven by the SRAM's own clock gate alone. The gate
# is found as the driver of that pin, placed in the channel row that holds the
# pin, against the tap on the SRAM's side, and fixed as the SRAMs are, so that
# its output net is a few microns long.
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
  set west    [expr {2 * $pin_x > [$ram_box xMin] + [$ram_box xMax]}]

  # The row piece of the channel that holds the pin, and its taps
  set piece ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$pin_y >= [$box yMin] && $pin_y < [$box yMax] &&
        [$box xMin] >= [expr {$west ? [$ram_box xMax] : [$ram_box xMin] - round($ram_channel * $dbu)}] &&
        [$box xMax] <= [expr {$west ? [$ram_box xMax] + round($ram_channel * $dbu) : [$ram_box xMin]}]} {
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
  set taps [lsort -integer -index 0 $taps]
  set width [[$gate getMaster] getWidth]
  if {$west} {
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

# A soft blockage keeps the global placer's logic out of the channels
set ram_top [expr {$core_bottom + $ram_height + $ram_halo_y}]
foreach channel $channels {
  create_blockage -soft -region [list [lindex $channel 0] $core_bottom [lindex $channel 1] $ram_top]
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Chip integration has the pins where the abstract of release 1.0 put them:
# west of the logic band for H and received data, east for the equalized
# data, north for the rest, all above the SRAM row. A later netlist would
# move most of them if they were placed again, so every signal pin is put
# back where that abstract has it (flow/pins.tcl, generated from it by
# scripts/pins_from_lef.tcl), and a port that has no position there, or a pin
# that does not land on its position, stops the floorplan.
set pin_file flow/pins.tcl
set positions {}
set channel [open $pin_file]
foreach line [split [read $channel] \n] {
  if {[regexp {^place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\} -pin_size \{(\S+) (\S+)\}$} \
         $line -> name layer x y w h]} {
    dict set positions $name [list $layer $x $y $w $h]
  }
}
close $channel
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $positions [$bterm getName]]} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "[llength $missing] ports have no position in $pin_file: [lrange $missing 0 9]"
}
source $pin_file

# A shape of an odd number of database units has its centre between two
# grid points, and the placer rounds both of its ends up. Such a shape is
# drawn again with the released corners, which keep it inside the die.
proc pin_box {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set redrawn 0
set misplaced 0
dict for {name position} $positions {
  lassign $position layer x y w h
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "$pin_file places $name, which is no port"
  }
  set want [list [expr {round(($x - $w / 2) * $dbu)}] [expr {round(($y - $h / 2) * $dbu)}] \
                 [expr {round(($x + $w / 2) * $dbu)}] [expr {round(($y + $h / 2) * $dbu)}]]
  set bpins [$bterm getBPins]
  if {[pin_box $bterm] ne $want && [llength $bpins] == 1 && [llength [[lindex $bpins 0] getBoxes]] == 1} {
    set bpin [lindex $bpins 0]
    set shape [lindex [$bpin getBoxes] 0]
    set tech_layer [$shape getTechLayer]
    if {[$tech_layer getName] eq $layer && [lindex [pin_box $bterm] 0] == [lindex $want 0] &&
        [lindex [pin_box $bterm] 1] == [lindex $want 1]} {
      odb::dbBox_destroy $shape
      odb::dbBox_create $bpin $tech_layer {*}$want
      incr redrawn
    }
  }
  if {[pin_box $bterm] ne $want} {
    puts "floorplan: pin $name at [pin_box $bterm], $pin_file gives $want"
    incr misplaced
  }
}
if {$misplaced} {
  error "$misplaced pins are not where $pin_file puts them"
}
puts "floorplan: [dict size $positions] pins placed as release 1.0, $redrawn of them drawn again"

save_checkpoint floorplan
