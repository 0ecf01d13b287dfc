# ==============================================================================
# spares.tcl : portrait spare-cell islands on a coverage grid
# ==============================================================================

source flow/portrait/settings.tcl
load_checkpoint scan_stitch

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Logic regions
# ------------------------------------------------------------------------------

# The band between the SRAM rows and the two strips west of them, as the
# rows start beside the SRAM halos (block specification, section 16.3)
set core       [$block getCoreArea]
set ram_west   [$core xMax]
set south_top  [$core yMin]
set north_base [$core yMax]
set core_mid   [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $ram_master} continue
  set box [$inst getBBox]
  set ram_west [expr {min($ram_west, [$box xMin])}]
  if {[$box yMin] < $core_mid} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_base [expr {min($north_base, [$box yMin])}]
  }
}
set strip_east [expr {$ram_west - round(($ram_channel + $ram_halo_x) * $dbu)}]
set band_south [expr {$south_top + round($ram_halo_y * $dbu)}]
set band_north [expr {$north_base - round($ram_halo_y * $dbu)}]

set regions [list \
  [list south_strip [$core xMin] [$core yMin] $strip_east $band_south] \
  [list band        [$core xMin] $band_south  [$core xMax] $band_north] \
  [list north_strip [$core xMin] $band_north  $strip_east  [$core yMax]]]

# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------

# Tiles of at most 21 um a side, an island at the centre of each
set spare_pitch 21.0
set points {}
foreach region $regions {
  lassign $region name x0 y0 x1 y1
  set columns [expr {int(ceil(($x1 - $x0) / ($spare_pitch * $dbu)))}]
  set rows    [expr {int(ceil(($y1 - $y0) / ($spare_pitch * $dbu)))}]
  set step_x  [expr {double($x1 - $x0) / $columns}]
  set step_y  [expr {double($y1 - $y0) / $rows}]
  puts [format "spares: %-11s %.2f x %.2f um, %d x %d tiles of %.2f x %.2f um, half diagonal %.2f um" \
    $name [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}] $columns $rows \
    [expr {$step_x / $dbu}] [expr {$step_y / $dbu}] [expr {hypot($step_x, $step_y) / 2 / $dbu}]]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list $name [expr {round($x0 + ($column + 0.5) * $step_x)}] \
                                 [expr {round($y0 + ($row + 0.5) * $step_y)}]]
    }
  }
}

# ------------------------------------------------------------------------------
# Free sites
# ------------------------------------------------------------------------------

# Rows by their lower edge, each a list of spans
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_pitch [expr {round($row_height * $dbu)}]
set site_step [expr {round($site_width * $dbu)}]

# Fixed cells and hard blockages. The islands stay movable, and placement
# repair legalizes them with the logic.
set obstacles {}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc span_free {y x0 x1} {
  set inside 0
  foreach span [dict get $::row_spans $y] {
    if {$x0 >= [lindex $span 0] && $x1 <= [lindex $span 1]} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  foreach box $::obstacles {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y < $by1 && $y + $::row_pitch > $by0} {
      return 0
    }
  }
  return 1
}

proc row_orient {y x} {
  foreach span [dict get $::row_spans $y] {
    if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
      return [lindex $span 2]
    }
  }
  error "spares: no row at y = $y"
}

# The span of the given width nearest to centre x, on the site grid of row y
proc nearest_free {y center width} {
  set origin [lindex [dict get $::row_spans $y] 0 0]
  set start  [expr {$origin + round(double($center - $width / 2 - $origin) / $::site_step) * $::site_step}]
  for {set shift 0} {$shift < 400} {incr shift} {
    foreach x [list [expr {$start + $shift * $::site_step}] [expr {$start - $shift * $::site_step}]] {
      if {[span_free $y $x [expr {$x + $width}]]} {
        return $x
      }
    }
  }
  error "spares: no free span of [expr {double($width) / $::dbu}] um near ([expr {double($center) / $::dbu}], [expr {double($y) / $::dbu}])"
}

# ------------------------------------------------------------------------------
# Islands
# ------------------------------------------------------------------------------

# Lower row: flip-flop, tie, inverters, buffer. Upper row: the other gates.
set lower_cells {
  flop  SDFHx1_ASAP7_75t_L
  tie   TIELOx1_ASAP7_75t_L
  inv_0 INVx1_ASAP7_75t_L
  inv_1 INVx1_ASAP7_75t_L
  buf   BUFx2_ASAP7_75t_L
}
set upper_cells {
  nand_0 NAND2xp5_ASAP7_75t_L
  nand_1 NAND2xp5_ASAP7_75t_L
  nor_0  NOR2xp33_ASAP7_75t_L
  nor_1  NOR2xp33_ASAP7_75t_L
  aoi    AOI22xp5_ASAP7_75t_L
  oai    OAI22xp5_ASAP7_75t_L
  xor    XOR2xp5_ASAP7_75t_L
}

proc row_width {cells} {
  set width 0
  foreach {suffix master} $cells {
    incr width [[[ord::get_db] findMaster $master] getWidth]
  }
  return $width
}

set core_y0 [$core yMin]
set island  0
set worst   0.0
foreach point $points {
  lassign $point region gx gy

  # The two rows that meet nearest the grid point
  set lower_y [expr {$core_y0 + round(double($gy - $core_y0) / $row_pitch - 1) * $row_pitch}]
  set upper_y [expr {$lower_y + $row_pitch}]

  set tie_net [odb::dbNet_create $block spare_${island}_low]
  set x_low [expr {1 << 30}]
  set x_high 0
  foreach y [list $lower_y $upper_y] cells [list $lower_cells $upper_cells] {
    set width [row_width $cells]
    set x [nearest_free $y $gx $width]
    set orient [row_orient $y $x]
    set x_low  [expr {min($x_low, $x)}]
    set x_high [expr {max($x_high, $x + $width)}]
    lappend obstacles [list $x $y [expr {$x + $width}] [expr {$y + $row_pitch}]]
    foreach {suffix master_name} $cells {
      set master [[ord::get_db] findMaster $master_name]
      set inst [odb::dbInst_create $block $master spare_${island}_$suffix]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND}} continue
        if {[$iterm isInputSignal] || ($suffix eq "tie" && [$iterm isOutputSignal])} {
          $iterm connect $tie_net
        }
      }
      incr x [$master getWidth]
    }
  }

  set offset [expr {hypot(($x_low + $x_high) / 2.0 - $gx, $upper_y - $gy) / $dbu}]
  set worst  [expr {max($worst, $offset)}]
  puts [format "spares: island %2d %-11s grid (%.3f, %.3f) centre offset %.3f um" \
    $island $region [expr {double($gx) / $dbu}] [expr {double($gy) / $dbu}] $offset]
  incr island
}

global_connect

# Repair leaves the gates, the ties and their nets alone from here on; the
# flip-flops stay free, since a dont_touch flip-flop stops the tree builder
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_flop [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]]} {
    $net setDoNotTouch 1
  }
}

puts [format "spares: %d islands, %d cells, largest centre offset %.3f um" $island [expr {12 * $island}] $worst]

save_checkpoint spares
