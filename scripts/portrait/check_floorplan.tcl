# ==============================================================================
# check_floorplan.tcl : portrait design against floorplan and scan targets
# ==============================================================================

source flow/portrait/settings.tcl

# The placed design, or the routed one
set design [expr {[info exists ::env(CHECK_DESIGN)] ? $::env(CHECK_DESIGN) : "place_repair"}]
load_checkpoint $design

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set checks 0
set faults 0

proc check {passed text} {
  incr ::checks
  if {$passed} {
    puts "floorplan: pass  $text"
  } else {
    puts "floorplan: FAIL  $text"
    incr ::faults
  }
}

proc um {value} {
  expr {double($value) / $::dbu}
}

proc overlaps {box left bottom right top} {
  expr {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top}
}

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

set die    [$block getDieArea]
set core   [$block getCoreArea]
set aspect [expr {double([$die dy]) / [$die dx]}]
check [expr {$aspect >= 1.485 && $aspect <= 1.515}] \
  [format "die %.2f x %.2f um, height over width %.3f (1.485 to 1.515)" [um [$die dx]] [um [$die dy]] $aspect]

set cell_area 0.0
set slvt  0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock] || [$master getName] eq $tap_cell} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100 * $cell_area / $core_area}]

# The clock tree and hold buffers still need room, so the placed figure must
# stay at or below 56.5%. Below 50% the core was sized too large. The routed
# design holds the target of 56% within one point.
if {$design eq "final"} {
  check [expr {$utilization >= 55 && $utilization <= 57}] \
    [format "routed utilization %.1f%% of %.0f um2 (55 to 57)" $utilization $core_area]
} else {
  check [expr {$utilization >= 50 && $utilization <= 56.5}] \
    [format "placed utilization %.1f%% of %.0f um2 (50 to 56.5)" $utilization $core_area]
}

# The plan's size of about 50,000 placed cells, taps and fill aside
check [expr {$cells >= 40000 && $cells <= 60000}] [format "%d placed cells (40,000 to 60,000)" $cells]

set share [expr {100.0 * $slvt / $cells}]
check [expr {$share <= 35}] [format "SLVT %d of %d cells, %.1f%% (at most 35)" $slvt $cells $share]

# ------------------------------------------------------------------------------
# SRAM rows
# ------------------------------------------------------------------------------

# The H buffer along the south edge and the G buffer along the north edge,
# each row flush with the east edge of the core: the single SRAM behind a
# channel of its own, then two pairs around their channels. Pin edges stay
# vertical, and the read data face the logic band.
set rams {}
set south {}
set north {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $ram_master} continue
  lappend rams [list [[$inst getBBox] xMin] $inst]
  if {[string match $h_ram_pattern [$inst getName]]} {
    lappend south [list [[$inst getBBox] xMin] $inst]
  } else {
    lappend north [list [[$inst getBBox] xMin] $inst]
  }
}
set rams [lsort -integer -index 0 $rams]
check [expr {[llength $south] == 5 && [llength $north] == 5}] \
  "[llength $south] H SRAMs and [llength $north] G SRAMs (5 and 5)"

set pitch_m4 [expr {round(0.048 * $dbu)}]
set channels {}
set row_faults {}
foreach side {south north} entries [list $south $north] orients [list $south_orients $north_orients] \
        buffer [list $h_ram_pattern $g_ram_pattern] facing [list {MX R180} {R0 MY}] {
  set index 0
  set previous_right -1
  foreach entry [lsort -integer -index 0 $entries] {
    set inst   [lindex $entry 1]
    set name   [$inst getName]
    set box    [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ne [lindex $orients $index] || $orient ni $facing} {
      lappend row_faults "$name turned $orient"
    }
    if {![string match $buffer $name]} {
      lappend row_faults "$name in the wrong row"
    }
    if {$side eq "south" && [$box yMin] != [$core yMin]} {
      lappend row_faults "$name off the south edge"
    }
    if {$side eq "north" && ([$box yMax] > [$core yMax] || [$core yMax] - [$box yMax] >= $pitch_m4)} {
      lappend row_faults "$name not within an M4 pitch of the north edge"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend row_faults "$name not fixed"
    }
    if {$index == 0} {
      set channel_left [expr {[$box xMin] - round($ram_channel * $dbu)}]
      lappend channels [list $channel_left [$box xMin] $side $box]
    } elseif {$index == 2 || $index == 4} {
      set gap [um [expr {[$box xMin] - $previous_right}]]
      if {$gap < 8 || $gap > 12} {
        lappend row_faults [format "channel of %.2f um before %s" $gap $name]
      }
      lappend channels [list $previous_right [$box xMin] $side $box]
    } elseif {[$box xMin] != $previous_right} {
      lappend row_faults "$name not back to back with its neighbour"
    }
    if {$index == 4 && [$box xMax] != [$core xMax]} {
      lappend row_faults "$name not flush with the east edge"
    }
    set previous_right [$box xMax]
    incr index
  }
}
check [expr {[llength $row_faults] == 0}] \
  "SRAM rows south ($south_orients) and north ($north_orients) flush east, read data to the band, 8 to 12 um channels [lrange $row_faults 0 3]"

# Each SRAM's clock pin is driven by its own clock gate alone, which stands
# fixed in the channel beside the pin, so that the gated net is a few microns
# long: the gate's box lies within 3 um of the pin in each direction, and on
# the pin's side of the SRAM.
set gate_faults {}
set gates_found 0
foreach entry $rams {
  set ram  [lindex $entry 1]
  set name [$ram getName]
  set pin  [$ram findITerm clk]
  set net  [$pin getNet]
  set gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match $ram_gate_master [[$gate getMaster] getName]]} {
    lappend gate_faults "$name has no clock gate of its own"
    continue
  }
  incr gates_found
  if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
    lappend gate_faults "[$gate getName] drives more than $name"
  }
  if {[$gate getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend gate_faults "[$gate getName] not fixed"
  }
  set pin_box  [$pin getBBox]
  set gate_box [$gate getBBox]
  set ram_box  [$ram getBBox]
  set dx [expr {max(0, [$gate_box xMin] - [$pin_box xMax], [$pin_box xMin] - [$gate_box xMax])}]
  set dy [expr {max(0, [$gate_box yMin] - [$pin_box yMax], [$pin_box yMin] - [$gate_box yMax])}]
  set pin_east [expr {[$pin_box xMin] + [$pin_box xMax] > [$ram_box xMin] + [$ram_box xMax]}]
  set outside  [expr {$pin_east ? [$gate_box xMin] >= [$ram_box xMax] : [$gate_box xMax] <= [$ram_box xMin]}]
  if {[um $dx] > 3 || [um $dy] > 3 || !$outside} {
    lappend gate_faults [format "%s %.1f um across and %.1f um up from the clock pin of %s" \
      [$gate getName] [um $dx] [um $dy] $name]
  }
}
check [expr {$gates_found == [llength $rams] && [llength $gate_faults] == 0}] \
  "$gates_found SRAM clock gates fixed in the channels beside their clock pins [lrange $gate_faults 0 2]"

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# Channels are narrower than 14 um, so each keeps a soft blockage against the
# global placer and each of its row pieces holds a tap.
set blocked 0
foreach channel $channels {
  lassign $channel left right side ram
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box xMin] <= $left && [$box xMax] >= $right &&
        [$box yMin] <= [$ram yMin] && [$box yMax] >= [$ram yMax]} {
      incr blocked
      break
    }
  }
}
check [expr {$blocked == [llength $channels]}] "$blocked of [llength $channels] channels under a soft blockage"

set taps_by_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set row_pieces 0
set untapped 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach channel $channels {
    lassign $channel left right side ram
    if {![overlaps $box $left [$ram yMin] $right [$ram yMax]]} continue
    incr row_pieces
    set tapped 0
    if {[dict exists $taps_by_row [$box yMin]]} {
      foreach span [dict get $taps_by_row [$box yMin]] {
        if {[lindex $span 0] >= [$box xMin] && [lindex $span 1] <= [$box xMax]} {
          set tapped 1
          break
        }
      }
    }
    if {!$tapped} {
      incr untapped
    }
  }
}
check [expr {$untapped == 0}] "$untapped of $row_pieces row pieces in the channels without a tap"

set on_rams 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach entry $rams {
    set ram [[lindex $entry 1] getBBox]
    if {[overlaps $box [expr {[$ram xMin] - $ram_halo_x * $dbu}] [expr {[$ram yMin] - $ram_halo_y * $dbu}] \
          [expr {[$ram xMax] + $ram_halo_x * $dbu}] [expr {[$ram yMax] + $ram_halo_y * $dbu}]]} {
      incr on_rams
    }
  }
}
check [expr {$on_rams == 0}] "$on_rams cells on an SRAM or its halo"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# South and north pins on M5 and M7 in the strip west of the SRAM rows, west
# pins on M4 and M6, none on the east edge. Each bus runs in bit order.
set strip_right [expr {[lindex [lsort -integer -index 0 $channels] 0 0]}]
set misplaced {}
set layers {}
set sides {south 0 north 0 west 0 east 0}
set buses {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} continue
  set wanted west
  foreach pattern $south_ports {
    if {[string match $pattern $name]} {
      set wanted south
    }
  }
  foreach pattern $north_ports {
    if {[string match $pattern $name]} {
      set wanted north
    }
  }
  set box [$port getBBox]
  set layer [[[lindex [[lindex [$port getBPins] 0] getBoxes] 0] getTechLayer] getName]
  switch $wanted {
    south {
      set placed [expr {[$box yMin] == [$die yMin] && [$box xMax] <= $strip_right && $layer in $south_layers}]
      set along  [$box xMin]
    }
    north {
      set placed [expr {[$box yMax] == [$die yMax] && [$box xMax] <= $strip_right && $layer in $north_layers}]
      set along  [$box xMin]
    }
    default {
      set placed [expr {[$box xMin] == [$die xMin] && $layer in $west_layers}]
      set along  [$box yMin]
    }
  }
  if {[$box xMax] == [$die xMax]} {
    dict incr sides east
  }
  if {$placed} {
    dict incr sides $wanted
  } else {
    lappend misplaced $name
  }
  if {[regexp {^(\w+)\[([0-9]+)\]$} $name -> bus index]} {
    dict lappend buses $bus [list $index $along]
  }
  foreach pin [$port getBPins] {
    foreach shape [$pin getBoxes] {
      dict set layers [[$shape getTechLayer] getName] 1
    }
  }
}
check [expr {[llength $misplaced] == 0 && [dict get $sides east] == 0}] \
  "pins south [dict get $sides south] (M5, M7 in the strip), north [dict get $sides north] (M5, M7 in the strip),\
 west [dict get $sides west] (M4, M6), east [dict get $sides east] [lrange $misplaced 0 4]"

set disordered {}
dict for {bus bits} $buses {
  if {[string match scan_* $bus]} continue
  set previous -1
  foreach bit [lsort -integer -index 0 $bits] {
    if {[lindex $bit 1] <= $previous} {
      lappend disordered $bus
      break
    }
    set previous [lindex $bit 1]
  }
}
check [expr {[llength $disordered] == 0}] "every bus in bit order along its edge [lrange $disordered 0 4]"

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set signal_layers [dict keys $layers]
check [expr {[llength [lsearch -all -inline -regexp $signal_layers {^M[89]$}]] == 0}] "signal pins on [lsort $signal_layers] (M1 to M7)"
check [regexp {^M[1-7]-M[1-7]$} $routing_layers] "signal routing on $routing_layers (within M1 to M7)"

set supply_pins {}
foreach net {VDD VSS} {
  foreach port [[$block findNet $net] getBTerms] {
    foreach pin [$port getBPins] {
      foreach shape [$pin getBoxes] {
        lappend supply_pins $net:[[$shape getTechLayer] getName]
      }
    }
  }
}
check [expr {"VDD:M9" in $supply_pins && "VSS:M9" in $supply_pins && [lsearch -not $supply_pins *:M9] < 0}] \
  "supply pins on M9 only"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

set apb_flops {}
foreach cell [all_registers -clock pclk -edge_triggered -cells] {
  lappend apb_flops [[$block findInst [get_full_name $cell]] getName]
}

# Repair may put buffers, hold delay cells and inverter pairs into a chain, so each step
# follows them to the one SI pin or scan port that it reaches.
proc chain_step {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} {
          lappend found {*}[chain_step [$out getNet]]
        }
      }
    }
  }
  foreach port [$net getBTerms] {
    if {[string match scan_out* [$port getName]]} {
      lappend found port:[$port getName]
    }
  }
  return $found
}

set chained {}
set lengths {}
set chain_faults {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set step  [chain_step [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set flops {}
  while {[llength $step] == 1 && ![string match port:* [lindex $step 0]]} {
    set inst [lindex $step 0]
    lappend flops [$inst getName]
    set step [chain_step [[$inst findITerm QN] getNet]]
  }
  if {[llength $step] != 1 || [lindex $step 0] ne "port:scan_out\[$chain\]"} {
    lappend chain_faults "chain $chain ends at [llength $step] places, not at scan_out\[$chain\]"
  }
  set apb_count 0
  foreach name $flops {
    if {$name in $apb_flops} {
      incr apb_count
    }
  }
  if {$chain == $scan_apb_chain && $apb_count != [llength $flops]} {
    lappend chain_faults "chain $chain mixes clk into the pclk chain"
  }
  if {$chain != $scan_apb_chain && $apb_count} {
    lappend chain_faults "chain $chain mixes pclk into a clk chain"
  }
  set position 0
  foreach name $flops {
    incr position
    set base [string map {stage1 stage2} [lindex [split $name $] 0]]
    if {[string match $sync_first_stage $name] && [lindex [split [lindex $flops $position] $] 0] ne $base} {
      lappend chain_faults "synchronizer stage $name is not followed by its second stage"
    }
  }
  lappend chained {*}$flops
  lappend lengths [llength $flops]
}

# Spare flip-flops stand outside the chains (block specification, section 17)
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    incr scan_flops
  }
}
check [expr {[llength $chain_faults] == 0}] "chains whole and single-clocked [lrange $chain_faults 0 2]"
check [expr {[llength $lengths] == 16 && [llength $chained] == $scan_flops && [llength [lsort -unique $chained]] == $scan_flops}] \
  "[llength $lengths] chains hold [llength $chained] of $scan_flops scan flip-flops, lengths $lengths"

set enable_loads {}
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  lappend enable_loads [[$iterm getInst] getMaster]
}
# Repair may resize the root, so any buffer serves
check [expr {[llength $enable_loads] == 1 && [string match BUF* [[lindex $enable_loads 0] getName]]}] \
  "scan_en drives the root of its buffer tree"

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

puts "floorplan: [expr {$checks - $faults}] passed, $faults failed"
if {$faults} {
  error "floorplan check failed"
}
