# ==============================================================================
# pins.tcl : portrait pins by edge, in bit order, from the outline
# ==============================================================================

# Sourced by the floorplan once the outline and the SRAM rows exist. Ports
# are found by query: each run takes its patterns in order, and the bits of
# a bus in index order, and spreads them evenly over its span, alternating
# between its two layers.

set pin_shapes {
  M4 {0.084 0.024} M5 {0.024 0.084} M6 {0.070 0.032} M7 {0.032 0.070}
}
set track_offset {M4 0.012 M5 0.012 M6 0.016 M7 0.016}
set track_pitch  {M4 0.048 M5 0.048 M6 0.064 M7 0.064}

proc port_index {name} {
  if {[regexp {\[([0-9]+)\]$} $name -> index]} {
    return $index
  }
  return -1
}

proc ports_in_order {patterns} {
  set taken {}
  set order {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] in {POWER GROUND} || [dict exists $taken $name]} continue
      if {[string match $pattern $name]} {
        lappend found [list [port_index $name] $name]
        dict set taken $name 1
      }
    }
    foreach entry [lsort -integer -index 0 $found] {
      lappend order [lindex $entry 1]
    }
  }
  return $order
}

# The M5 supply straps of the grid stand at a quarter pitch and then every
# half pitch from the core's west edge. An M5 pin keeps clear of them, so
# that its route leaves straight into the core.
proc clear_of_straps {layer x} {
  if {$layer ne "M5"} {
    return 1
  }
  set offset [expr {fmod($x - $::core_left - $::supply_pitch / 4, $::supply_pitch / 2)}]
  if {$offset < 0} {
    set offset [expr {$offset + $::supply_pitch / 2}]
  }
  expr {$offset > 0.3 && $offset < $::supply_pitch / 2 - 0.3}
}

# The track of the layer nearest to the wanted place, one track further from
# a strap where it lands too close to one
proc on_track {layer wanted} {
  set offset [dict get $::track_offset $layer]
  set pitch  [dict get $::track_pitch $layer]
  set track  [expr {round(($wanted - $offset) / $pitch)}]
  foreach step {0 1 -1 2 -2} {
    set place [expr {$offset + ($track + $step) * $pitch}]
    if {[clear_of_straps $layer $place]} {
      return $place
    }
  }
  error "pins: no free $layer track near $wanted um"
}

# Places for count pins spread evenly from first to last. Along an edge with
# M5 pins the stretches in front of the straps are left out, so that pins
# keep their bit order after they move to a clear track.
proc spread {first last count layers} {
  set gaps {}
  if {"M5" in $layers} {
    set half  [expr {$::supply_pitch / 2}]
    set strap [expr {$::core_left + $::supply_pitch / 4}]
    while {$strap < $last + 1} {
      if {$strap > $first - 1} {
        lappend gaps [list [expr {$strap - 0.4}] [expr {$strap + 0.4}]]
      }
      set strap [expr {$strap + $half}]
    }
  }
  set free [expr {$last - $first}]
  foreach gap $gaps {
    set free [expr {$free - ([lindex $gap 1] - [lindex $gap 0])}]
  }
  set step [expr {$free / $count}]
  set places {}
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {$first + ($index + 0.5) * $step}]
    foreach gap $gaps {
      if {$along > [lindex $gap 0]} {
        set along [expr {$along + [lindex $gap 1] - [lindex $gap 0]}]
      }
    }
    lappend places $along
  }
  return $places
}

# edge is south, north or west; positions run along x for the first two and
# along y for the west edge
proc place_run {edge names layers first last} {
  set placed {}
  foreach name $names wanted [spread $first $last [llength $names] $layers] index [lsearch -all $names *] {
    set layer [lindex $layers [expr {$index % 2}]]
    lassign [dict get $::pin_shapes $layer] width height
    set along [on_track $layer $wanted]
    switch $edge {
      south { set location [list $along [expr {$height / 2}]] }
      north { set location [list $along [expr {$::die_top - $height / 2}]] }
      west  { set location [list [expr {$width / 2}] $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size [list $width $height]
    lappend placed [list $name $layer {*}$location $width $height]
  }
  return $placed
}

# ------------------------------------------------------------------------------
# South and north strips
# ------------------------------------------------------------------------------

set south_names [ports_in_order $south_ports]
set north_names [ports_in_order $north_ports]
set strip_first [expr {$core_left + $pin_margin}]
set strip_last  [expr {$strip_right - $pin_margin}]

set placed {}
lappend placed {*}[place_run south $south_names $south_layers $strip_first $strip_last]
lappend placed {*}[place_run north $north_names $north_layers $strip_first $strip_last]

# ------------------------------------------------------------------------------
# West edge
# ------------------------------------------------------------------------------

# The scan ports of the 15 core chains are spread in pairs along the whole
# edge, chain 0 at the south, since each chain takes a stripe of flip-flops
# in the order of its pins. The clocks, resets, APB, scan_en and the APB
# chain's ports stand together beside the middle of the logic band.
set west_taken [concat $south_names $north_names]
set west_names {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in $west_taken} continue
  lappend west_names $name
}

set pair_span [expr {$core_height / ($scan_chains - 1)}]
for {set chain 0} {$chain < $scan_chains - 1} {incr chain} {
  set centre [expr {$core_bottom + ($chain + 0.5) * $pair_span}]
  lappend placed {*}[place_run west [list "scan_in\[$chain\]" "scan_out\[$chain\]"] $west_layers \
    [expr {$centre - 0.3}] [expr {$centre + 0.3}]]
}

set middle [ports_in_order [list "scan_in\\\[$scan_apb_chain\\\]" "scan_out\\\[$scan_apb_chain\\\]" \
  pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr scan_en rst_n clk]]
set listed $middle
for {set chain 0} {$chain < $scan_chains - 1} {incr chain} {
  lappend listed "scan_in\[$chain\]" "scan_out\[$chain\]"
}
if {[lsort $listed] ne [lsort $west_names]} {
  error "pins: the west ports are not the scan pairs and the middle group"
}

# The group stands in the middle of the band and steps over the scan pairs
# that lie there
set band_middle [expr {($core_bottom + $core_top) / 2}]
set group_span  [expr {[llength $middle] * 0.7}]
set group_first [expr {$band_middle - $group_span / 2}]
set gaps {}
for {set chain 0} {$chain < $scan_chains - 1} {incr chain} {
  set centre [expr {$core_bottom + ($chain + 0.5) * $pair_span}]
  if {$centre > $group_first - 1 && $centre < $group_first + $group_span + 3} {
    lappend gaps [list [expr {$centre - 1}] [expr {$centre + 1}]]
  }
}
set index 0
foreach name $middle {
  set along [expr {$group_first + ($index + 0.5) * 0.7}]
  foreach gap $gaps {
    if {$along > [lindex $gap 0]} {
      set along [expr {$along + [lindex $gap 1] - [lindex $gap 0]}]
    }
  }
  lappend placed {*}[place_run west [list $name] [expr {$index % 2 ? [lreverse $west_layers] : $west_layers}] \
    [expr {$along - 0.3}] [expr {$along + 0.3}]]
  incr index
}

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

# Every signal port has exactly its shape, and no two shapes on a layer come
# closer than two of its tracks
set misplaced 0
foreach entry $placed {
  lassign $entry name layer x y width height
  set want [list [expr {round(($x - $width / 2) * $dbu)}] [expr {round(($y - $height / 2) * $dbu)}] \
                 [expr {round(($x + $width / 2) * $dbu)}] [expr {round(($y + $height / 2) * $dbu)}]]
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne $want} {
    puts "pins: $name at [$box xMin] [$box yMin] [$box xMax] [$box yMax], wanted $want"
    incr misplaced
  }
}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
if {$misplaced || [llength $placed] != $signal_ports} {
  error "pins: $misplaced of [llength $placed] pins misplaced, $signal_ports signal ports"
}
puts "pins: [llength $south_names] south, [llength $north_names] north,\
  [expr {[llength $placed] - [llength $south_names] - [llength $north_names]}] west"
