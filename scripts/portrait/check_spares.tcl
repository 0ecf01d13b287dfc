# ==============================================================================
# check_spares.tcl : spare islands, coverage, ties, chains and clocks
# ==============================================================================

# CHECK_DESIGN names the stage whose database is read (place_repair or
# final); SPARE_PLAN, where set, is the plan of a metal-only change, whose
# spares are off their tie nets by design.
source flow/portrait/settings.tcl
set stage [expr {[info exists ::env(CHECK_DESIGN)] ? $::env(CHECK_DESIGN) : "place_repair"}]
read_libraries
read_db $build_dir/$stage/$stage.odb

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "spares: FAIL  $message"
}

set used {}
if {[info exists ::env(SPARE_PLAN)]} {
  source $::env(SPARE_PLAN)
  if {![info exists eco_spares] || [llength $eco_spares] == 0} {
    error "spares: the plan $::env(SPARE_PLAN) lists no spares"
  }
  foreach {name role} $eco_spares {
    dict set used $name $role
  }
}

# ------------------------------------------------------------------------------
# Grid from the outline and the SRAM rows
# ------------------------------------------------------------------------------

set core       [$block getCoreArea]
set ram_west   [$core xMax]
set south_top  [$core yMin]
set north_base [$core yMax]
set core_mid   [expr {([$core yMin] + [$core yMax]) / 2}]
set rams 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $ram_master} continue
  incr rams
  set box [$inst getBBox]
  set ram_west [expr {min($ram_west, [$box xMin])}]
  if {[$box yMin] < $core_mid} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_base [expr {min($north_base, [$box yMin])}]
  }
}
if {$rams != 10} {
  error "spares: $rams SRAMs in the database, not 10"
}
set strip_east [expr {$ram_west - round(($ram_channel + $ram_halo_x) * $dbu)}]
set band_south [expr {$south_top + round($ram_halo_y * $dbu)}]
set band_north [expr {$north_base - round($ram_halo_y * $dbu)}]
set regions [list \
  [list [$core xMin] [$core yMin] $strip_east  $band_south] \
  [list [$core xMin] $band_south  [$core xMax] $band_north] \
  [list [$core xMin] $band_north  $strip_east  [$core yMax]]]

set grid {}
foreach region $regions {
  lassign $region x0 y0 x1 y1
  set columns [expr {int(ceil(($x1 - $x0) / (21.0 * $dbu)))}]
  set rows    [expr {int(ceil(($y1 - $y0) / (21.0 * $dbu)))}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend grid [list [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}] \
                         [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]]
    }
  }
}

# ------------------------------------------------------------------------------
# Islands
# ------------------------------------------------------------------------------

set mix {
  flop   SDFHx1_ASAP7_75t_L
  tie    TIELOx1_ASAP7_75t_L
  inv_0  INVx1_ASAP7_75t_L
  inv_1  INVx1_ASAP7_75t_L
  buf    BUFx2_ASAP7_75t_L
  nand_0 NAND2xp5_ASAP7_75t_L
  nand_1 NAND2xp5_ASAP7_75t_L
  nor_0  NOR2xp33_ASAP7_75t_L
  nor_1  NOR2xp33_ASAP7_75t_L
  aoi    AOI22xp5_ASAP7_75t_L
  oai    OAI22xp5_ASAP7_75t_L
  xor    XOR2xp5_ASAP7_75t_L
}

set islands {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_(.+)$} [$inst getName] -> number suffix]} {
    dict set islands $number $suffix $inst
  }
}
foreach name [dict keys $used] {
  if {[$block findInst $name] eq "NULL"} {
    fail "the plan's spare $name is not in the database"
  }
}

set centres {}
dict for {number cells} $islands {
  set complete 1
  foreach {suffix master} $mix {
    if {![dict exists $cells $suffix]} {
      fail "island $number has no $suffix"
      set complete 0
      continue
    }
    set inst [dict get $cells $suffix]
    if {[[$inst getMaster] getName] ne $master} {
      fail "spare_${number}_$suffix is [[$inst getMaster] getName], not $master"
      set complete 0
    }
    if {![$inst isPlaced]} {
      fail "spare_${number}_$suffix is not placed"
      set complete 0
    }
  }
  if {[dict size $cells] != [llength $mix] / 2} {
    fail "island $number has [dict size $cells] cells, not [expr {[llength $mix] / 2}]"
  }
  if {!$complete} continue
  set x0 [expr {1 << 30}]
  set y0 [expr {1 << 30}]
  set x1 0
  set y1 0
  foreach inst [dict values $cells] {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  dict set centres $number [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

# Each grid point needs a complete island within a row pitch or two
foreach point $grid {
  lassign $point gx gy
  set nearest 1e30
  dict for {number centre} $centres {
    set nearest [expr {min($nearest, hypot([lindex $centre 0] - $gx, [lindex $centre 1] - $gy))}]
  }
  if {$nearest > 1.0 * $dbu} {
    fail [format "no complete island within 1 um of grid point (%.2f, %.2f)" [expr {$gx / $dbu}] [expr {$gy / $dbu}]]
  }
}
if {[dict size $islands] != [llength $grid]} {
  fail "[dict size $islands] islands for [llength $grid] grid points"
}

# ------------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------------

set worst 0.0
set worst_cell ""
set covered 0
set outside 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [regexp {^(TAPCELL|FILL|DECAP)} [$master getName]]} continue
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set inside 0
  foreach region $regions {
    lassign $region x0 y0 x1 y1
    if {$cx >= $x0 && $cx <= $x1 && $cy >= $y0 && $cy <= $y1} {
      set inside 1
    }
  }
  if {!$inside} {
    incr outside
    continue
  }
  incr covered
  set nearest 1e30
  dict for {number centre} $centres {
    set nearest [expr {min($nearest, hypot([lindex $centre 0] - $cx, [lindex $centre 1] - $cy))}]
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell [$inst getName]
  }
  if {$nearest > 15.0 * $dbu} {
    fail [format "%s lies %.2f um from the nearest island" [$inst getName] [expr {$nearest / $dbu}]]
  }
}

# ------------------------------------------------------------------------------
# Ties, chains and clocks
# ------------------------------------------------------------------------------

# Clock nets: from the clock ports through buffers, inverters and clock gates
set clock_nets {}
set frontier {}
foreach port {clk pclk} {
  lappend frontier [[$block findBTerm $port] getNet]
}
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  if {[dict exists $clock_nets [$net getName]]} continue
  dict set clock_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![regexp {^(BUF|INV|ICG|CKINV)} [$master getName]]} continue
    if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
    foreach out [[$iterm getInst] getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend frontier [$out getNet]
      }
    }
  }
}

dict for {number cells} $islands {
  set tie_net [$block findNet spare_${number}_low]
  if {$tie_net eq "NULL"} {
    fail "island $number has no tie net"
    continue
  }
  foreach iterm [$tie_net getITerms] {
    set owner [[$iterm getInst] getName]
    if {![string match spare_${number}_* $owner]} {
      fail "the tie net of island $number reaches $owner/[[$iterm getMTerm] getName]"
    }
  }
  dict for {suffix inst} $cells {
    set name [$inst getName]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set net  [$iterm getNet]
      set pin  $name/[[$iterm getMTerm] getName]
      set role [expr {[dict exists $used $name] ? "used" : "free"}]
      if {$suffix eq "tie"} {
        if {$net ne $tie_net} {
          fail "$pin does not drive the tie net of its island"
        }
        continue
      }
      if {$net ne "NULL" && [dict exists $clock_nets [$net getName]]} {
        fail "$pin is on the clock net [$net getName]"
      }
      if {$role eq "free"} {
        if {[$iterm isInputSignal] && $net ne $tie_net} {
          fail "$pin is off the tie net of its island"
        }
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          fail "$pin drives [$net getName]"
        }
      } elseif {$net ne "NULL" && [$iterm isOutputSignal]} {
        foreach other [$net getITerms] {
          if {[[$other getMTerm] getName] in {SI SE}} {
            fail "$pin drives the scan net [$net getName]"
            break
          }
        }
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

puts [format "spares: %d islands for %d grid points, %d spares used by the plan" \
  [dict size $islands] [llength $grid] [dict size $used]]
puts [format "spares: %d cells of the logic regions, worst distance %.2f um (%s), %d channel cells outside the rule" \
  $covered [expr {$worst / $dbu}] $worst_cell $outside]
if {[llength $failures]} {
  puts "spares: FAIL, [llength $failures] findings on $stage"
  exit 1
}
puts "spares: PASS on $stage"
