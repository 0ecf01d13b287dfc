# ==============================================================================
# eco1_update.tcl : routed base database takes on the ECO netlist
# ==============================================================================

source flow/eco1_settings.tcl
set clock_tree_built 1

# The stage starts from the routed database of the base build
set eco_build $build_dir
set build_dir [file dirname [file dirname $base_db]]
load_corners final
set build_dir $eco_build

set_routing_layers -signal $routing_layers
set report_dir $build_dir/eco1_update
file mkdir $report_dir

set block [ord::get_db_block]
set base_cells {}
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] 1
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# The scan_en tree is kept from repair in the base flow. Its nets are
# released while the netlist goes in and the new enables move to its
# leaves, and kept again after.
set enable_nets {}
set stack [list [[$block findBTerm scan_en] getNet]]
while {[llength $stack]} {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  lappend enable_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend stack [[$inst findITerm Y] getNet]
    }
  }
}
set kept_nets [lmap net $enable_nets {expr {[$net isDoNotTouch] ? $net : [continue]}}]
foreach net $kept_nets {
  $net setDoNotTouch 0
}

take_netlist $eco_netlist

set new_cells {}
set kept {}
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]]} {
    dict set kept [$inst getName] 1
  } else {
    lappend new_cells $inst
  }
}
set removed 0
dict for {name -} $base_cells {
  if {![dict exists $kept $name] && ![string match FILLER* $name]} {
    incr removed
  }
}
puts "eco update: [llength $new_cells] cells added, $removed removed, fill aside"

# ------------------------------------------------------------------------------
# New sinks onto the leaves of their trees
# ------------------------------------------------------------------------------

# The update builds no tree, so a new clock pin hangs on the root of its
# clock or on a clock gate's output, and a new scan or test enable on the
# scan_en port. Each moves to the net of the nearest base pin of its kind
# that the same root feeds through the tree's buffers: a flip-flop's clock
# to a register leaf, a clock gate's clock to a net that feeds base gates,
# an enable to a leaf of the scan_en tree.
proc tree_root {net} {
  for {set step 0} {$step < 32} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  error "eco update: the tree above [$net getName] does not end"
}

proc center {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_kind {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  set pin    [[$iterm getMTerm] getName]
  if {[string match SDFH* $master] && $pin eq "CLK"} { return flop_clock }
  if {[string match ICG* $master] && $pin eq "CLK"}  { return gate_clock }
  if {$pin eq "SE"}                                  { return enable }
  return ""
}

# Base pins of each kind by the root of their net
set base_pins {}
foreach inst [$block getInsts] {
  if {![dict exists $base_cells [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set kind [pin_kind $iterm]
    if {$kind eq "" || [$iterm getNet] eq "NULL"} continue
    if {$kind eq "enable"} {
      set root [[$block findBTerm scan_en] getNet]
    } else {
      set root [tree_root [$iterm getNet]]
    }
    dict lappend base_pins "$kind [$root getName]" [list {*}[center $iterm] [$iterm getNet]]
  }
}

global_route -start_incremental

set moved {}
set touched {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set kind [pin_kind $iterm]
    if {$kind eq "" || [$iterm getNet] eq "NULL"} continue
    set root [tree_root [$iterm getNet]]
    set key "$kind [$root getName]"

    # Registers behind a new clock gate hang on its output, which no tree
    # serves
    set gate ""
    foreach driver [$root getITerms] {
      if {[$driver isOutputSignal]} {
        set gate [[$driver getInst] getName]
      }
    }
    if {$gate ne "" && ![dict exists $base_cells $gate]} {
      lappend moved [list [$inst getName] [[$iterm getMTerm] getName] [$root getName]]
      continue
    }
    if {![dict exists $base_pins $key]} {
      error "eco update: no base $kind pin under [$root getName] for [$inst getName]"
    }
    lassign [center $iterm] x y
    set best ""
    set best_distance ""
    foreach candidate [dict get $base_pins $key] {
      lassign $candidate cx cy net
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    set old [$iterm getNet]
    if {$old ne $best} {
      dict set touched [$old getName] $old
      dict set touched [$best getName] $best
      $iterm disconnect
      $iterm connect $best
    }
    lappend moved [list [$inst getName] [[$iterm getMTerm] getName] [$best getName]]
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

global_route -end_incremental
puts "eco update: [llength $moved] new clock and enable pins on the trees, [dict size $touched] nets routed again"

foreach net $kept_nets {
  $net setDoNotTouch 1
}
puts "eco update: [llength $kept_nets] nets of the scan_en tree released during the update"

# ------------------------------------------------------------------------------
# Checks before detailed routing
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing

# The scan_en port drives the root buffer of its tree alone
set enable_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
if {$enable_loads != 1} {
  error "eco update: the scan_en port net has $enable_loads loads"
}

# Each new register's clock at SS lies near the mean of its clock
set report [open $report_dir/new_sinks.txt w]
set worst 0.0
foreach inst $new_cells {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} continue
  set pin [get_pins [$inst getName]/CLK]
  set clock [get_name [lindex [get_property $pin clocks] 0]]
  set mean [mean_clock_arrival $clock ss]
  with_output_to_variable arrival {report_arrival -scene ss -digits 2 $pin}
  if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $arrival -> - early late]} {
    error "eco update: no clock arrival at [$inst getName]/CLK"
  }
  set offset [expr {($early + $late) / 2 - $mean}]
  puts $report [format "%-60s %-5s %7.1f ps from the mean of %.1f ps" [$inst getName] $clock $offset $mean]
  if {abs($offset) > abs($worst)} {
    set worst $offset
  }
  if {abs($offset) > $eco_sink_window} {
    close $report
    error [format "eco update: %s clocked %.1f ps from the mean of %s" [$inst getName] $offset $clock]
  }
}
close $report
puts [format "eco update: scan_en port net has one load, new registers within %.1f ps of their clock's mean at SS" $worst]

report_corners eco1_update eco1_update
save_checkpoint eco1_update
