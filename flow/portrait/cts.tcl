# ==============================================================================
# cts.tcl : portrait clock trees and timing repair
# ==============================================================================

source flow/portrait/settings.tcl
load_corners place_repair

set_routing_layers -signal $routing_layers
set report_dir $build_dir/cts
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# The platform's clock wire is three times as resistive as M5, on which the
# upper levels of the tree run
set_wire_rc -clock -layer $clock_layer

# SLVT buffers keep the insertion delay, and with it the derates on the
# part of the tree that launch and capture do not share, lower than the LVT
# or RVT ones. At the 0.909 ns period they took the tree from 286 - 299 ps to
# 242 - 258 ps at SS.
# Each SRAM's clock gate stands beside the SRAM's clock pin and drives it
# alone over a few microns (floorplan). Its delay into that pin is the one
# that the specification gives and that the tree reaches the gate early by;
# a buffer behind the gate would add its own, and the tree builder would
# balance the registers to it. The builder leaves these nets as they are.
set block [ord::get_db_block]
set ram_clock_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $ram_master} {
    lappend ram_clock_nets [[$inst findITerm clk] getNet]
  }
}
set_dont_touch [get_nets [lmap net $ram_clock_nets {$net getName}]]

clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_max_skew
report_cts -out_file $report_dir/cts.txt

foreach net $ram_clock_nets {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [[$iterm getInst] getMaster]
    }
  }
  if {[llength [$net getITerms]] != 2 || [llength $drivers] != 1 ||
      [[lindex $drivers 0] getName] ne $ram_gate_master} {
    error "the SRAM clock net [$net getName] is not its clock gate's alone"
  }
}

# ------------------------------------------------------------------------------
# Scan chains by leaf clock net
# ------------------------------------------------------------------------------

# The chains were stitched by place before the tree existed, so most
# neighbours hung on different leaf buffers, and the skew between them took
# some 3,000 hold buffers in shift mode. Each chain keeps its flip-flops and
# ports, and is ordered again so that flip-flops on one leaf net follow each
# other. Leaf groups keep the south-out, north-back order of the stitch.
set block [ord::get_db_block]

proc scan_step {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list $iterm $inst]
    } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [llength [scan_step [$out getNet]]]} {
          lappend found [list $iterm {*}[lindex [scan_step [$out getNet]] 0]]
        }
      }
    }
  }
  foreach port [$net getBTerms] {
    if {[string match scan_out* [$port getName]]} {
      lappend found [list $port port]
    }
  }
  return $found
}

proc leaf_order {units} {
  set groups {}
  foreach unit $units {
    set leaf [[[[$::block findInst [lindex $unit 0]] findITerm CLK] getNet] getName]
    dict lappend groups $leaf $unit
  }
  set ranked {}
  dict for {leaf members} $groups {
    set x 0
    set y 0
    foreach unit $members {
      lassign [[$::block findInst [lindex $unit 0]] getLocation] ux uy
      incr x $ux
      incr y $uy
    }
    lappend ranked [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}] $members]
  }
  set ranked [lsort -integer -index 1 $ranked]
  set half   [expr {[llength $ranked] / 2}]
  set order  {}
  foreach side {out back} part [list [lrange $ranked 0 [expr {$half - 1}]] [lrange $ranked $half end]] {
    set direction [expr {$side eq "out" ? "-increasing" : "-decreasing"}]
    foreach group [lsort -integer $direction -index 0 $part] {
      set members {}
      foreach unit [lindex $group 2] {
        lappend members [list [lindex [[$::block findInst [lindex $unit 0]] getLocation] 0] $unit]
      }
      foreach member [lsort -integer $direction -index 0 $members] {
        lappend order {*}[lindex $member 1]
      }
    }
  }
  return $order
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set step [scan_step $head]
  set flops {}
  while {[llength $step] == 1 && [lindex $step 0 end] ne "port"} {
    set inst [lindex $step 0 end]
    lappend flops [$inst getName]
    set step [scan_step [[$inst findITerm QN] getNet]]
  }
  if {[llength $step] != 1} {
    error "scan: chain $chain does not reach scan_out\[$chain\]"
  }

  # The scan_out port moves to the new last flip-flop together with the
  # buffers and inverters that serve it alone. A repair inverter nearer the
  # old last flip-flop may drive logic too, and stays where it is.
  set tail [$block findBTerm "scan_out\[$chain\]"]
  while 1 {
    set net    [$tail getNet]
    set driver ""
    set loads  [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads != 1 || $driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} break
    set tail [$driver findITerm A]
  }
  set head_net [[[$block findInst [lindex $flops 0]] findITerm SI] getNet]

  # A synchronizer's first stage keeps its second stage behind it
  set units {}
  for {set index 0} {$index < [llength $flops]} {incr index} {
    set name [lindex $flops $index]
    if {[string match $sync_first_stage $name]} {
      lappend units [list $name [lindex $flops [incr index]]]
    } else {
      lappend units [list $name]
    }
  }
  set order [leaf_order $units]

  set previous $head_net
  foreach name $order {
    set pin [[$block findInst $name] findITerm SI]
    $pin disconnect
    $pin connect $previous
    set previous [[[$block findInst $name] findITerm QN] getNet]
  }
  # A port buffer is kept as it is by the repair steps, and is released
  # only while its input is connected again
  set kept [expr {[string match "*dbITerm*" $tail] && [[$tail getInst] isDoNotTouch]}]
  if {$kept} {
    [$tail getInst] setDoNotTouch 0
  }
  $tail disconnect
  $tail connect $previous
  if {$kept} {
    [$tail getInst] setDoNotTouch 1
  }
}

# Buffers that fed SI pins of the old order drive nothing now
set removed 1
set dropped 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    set output {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$output eq "NULL" || $output eq ""} continue
    if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      incr dropped
    }
  }
}
puts "scan: chains ordered by leaf clock net, $dropped unused buffers removed"

# Port budgets count from the mean clock arrival, which exists from now on
set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin

detailed_placement
optimize_mirroring

global_connect

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------

check_placement -verbose

estimate_parasitics -placement
report_corners cts cts

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# The tree builder takes each SRAM's clock gate as a sink of the register
# tree and reaches it early by the gate's delay into the SRAM pin, so that
# the pin is balanced with the registers. The pin's arrival against the
# register mean, the gate's delay and the pin's own arrival are recorded at
# each corner.
set block [ord::get_db_block]
set ram_report [open $report_dir/ram_clock.txt w]
foreach corner {ss ff} {
  set mean [mean_clock_arrival clk $corner]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $ram_master} continue
    set pin [get_pins [$inst getName]/clk]
    with_output_to_variable arrival {report_arrival -scene $corner -digits 2 $pin}
    regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $arrival -> early late
    set gate ""
    foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [[$iterm getInst] getName]
      }
    }
    with_output_to_variable arrival {report_arrival -scene $corner -digits 2 [get_pins $gate/CLK]}
    regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $arrival -> gate_early gate_late
    puts $ram_report [format "%s %-40s %7.1f ps from the mean of %.1f ps, gate %5.1f ps before it, pin at %.1f ps" \
      $corner [$inst getName] [expr {($early + $late) / 2 - $mean}] $mean \
      [expr {($early + $late - $gate_early - $gate_late) / 2}] [expr {($early + $late) / 2}]]
  }
}
close $ram_report

save_checkpoint cts
