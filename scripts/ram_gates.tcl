# ==============================================================================
# ram_gates.tcl : SRAM clock gates of the routed design, timing and arrival
# ==============================================================================
#
# Times the routed design with its extracted parasitics at SS and FF and, for
# each SRAM, prints the setup slack of its clock gate's enable at SS, the hold
# slack of that enable at FF, the gate's delay and the arrival of the SRAM
# clock pin against the mean arrival of the register clock pins. Then the
# worst of each for the H and the G buffer. A gate that does not drive its
# SRAM alone, or a slack or arrival that the timer does not give, stops the
# script with an error.

source flow/settings.tcl
set clock_tree_built 1
load_corners final
read_spef $build_dir/final/final.spef
read_sdc  $flow_sdc

set block [ord::get_db_block]

proc arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 2 [get_pins $pin]}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "ram_gates: no arrival of clk at $pin"
  }
  expr {($early + $late) / 2}
}

proc slack {pin side corner} {
  with_output_to_variable text {report_checks -path_delay $side -scenes $corner -to [get_pins $pin] -format slack_only}
  if {![regexp {clk\s+([-0-9.]+)} $text -> value]} {
    error "ram_gates: no $side slack at $pin ($corner)"
  }
  return $value
}

set mean(ss) [mean_clock_arrival clk ss]
set mean(ff) [mean_clock_arrival clk ff]
puts [format "ram_gates: register mean arrival %.1f ps at SS, %.1f ps at FF" $mean(ss) $mean(ff)]
puts "ram_gates: SRAM                                     enable setup SS  enable hold FF  gate SS  gate FF  pin-mean SS  pin-mean FF  pin SS  pin FF"
foreach unit {h g} {
  set worst_setup($unit) 1e9
  set worst_hold($unit)  1e9
}
set count 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] getName] ne $ram_master} continue
  set name [$inst getName]
  set net  [[$inst findITerm clk] getNet]
  set gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || [[$gate getMaster] getName] ne $ram_gate_master || [llength [$net getITerms]] != 2} {
    error "ram_gates: the clock pin of $name is not its clock gate's alone"
  }
  set gname [$gate getName]
  set setup [slack $gname/ENA max ss]
  set hold  [slack $gname/ENA min ff]
  foreach corner {ss ff} {
    set pin($corner)  [arrival $name/clk $corner]
    set gdel($corner) [expr {$pin($corner) - [arrival $gname/CLK $corner]}]
  }
  set unit [expr {[string match $h_ram_pattern $name] ? "h" : "g"}]
  set worst_setup($unit) [expr {min($worst_setup($unit), $setup)}]
  set worst_hold($unit)  [expr {min($worst_hold($unit), $hold)}]
  puts [format "ram_gates: %-40s %15.1f %15.1f %8.1f %8.1f %12.1f %12.1f %7.1f %7.1f" \
    $name $setup $hold $gdel(ss) $gdel(ff) \
    [expr {$pin(ss) - $mean(ss)}] [expr {$pin(ff) - $mean(ff)}] $pin(ss) $pin(ff)]
  incr count
}
if {$count != 10} {
  error "ram_gates: $count SRAMs, not 10"
}
foreach unit {h g} {
  puts [format "ram_gates: %s buffer: worst enable setup %.1f ps at SS, worst enable hold %.1f ps at FF" \
    [string toupper $unit] $worst_setup($unit) $worst_hold($unit)]
}
