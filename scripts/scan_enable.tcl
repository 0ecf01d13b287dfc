# ==============================================================================
# scan_enable.tcl : scan_en paths of the routed design at one corner
# ==============================================================================
#
# Loads the routed design with the libraries of one corner alone (CORNER=ss
# or ff), the shift constraints, propagated clocks and the extracted
# parasitics (the flow's, or the file that SPEF names), and prints the worst
# setup and hold slack of the paths from scan_en, with their ends, and the
# worst transition at the scan enables of the flip-flops and at the test
# enables of the clock gates. A slack or a transition that the timer does
# not give stops the script with an error.

source flow/settings.tcl

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
switch -- $corner {
  ss      { set libs $slow_libs }
  ff      { set libs $fast_libs }
  default { error "scan_en: no corner $corner" }
}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_db $build_dir/final/final.odb
# Port budgets count from the mean clock arrival of the built tree
set clock_tree_built 1
read_sdc constraints/shift.sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
read_spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build_dir/final/final.spef"}]

foreach side {max min} label {setup hold} {
  with_output_to_variable text {report_checks -path_delay $side -from [get_ports scan_en] -digits 1}
  if {![regexp {Endpoint: (\S+)} $text -> end] || ![regexp {([-0-9.]+)\s+slack} $text -> slack]} {
    error "scan_en: no $label path from scan_en at $corner"
  }
  puts [format "scan_en: %s %-5s slack %8.1f ps at %s" $corner $label $slack $end]
}

set block [ord::get_db_block]
foreach kind {scan clock_gate} {
  set worst -1
  set where ""
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$kind eq "scan" && [string match SDF* $master]} {
      set pin [$inst getName]/SE
    } elseif {$kind eq "clock_gate" && [string match ICG* $master]} {
      set pin [$inst getName]/SE
    } else {
      continue
    }
    set slew [get_property [get_pins $pin] slew_max]
    if {$slew eq ""} {
      error "scan_en: no transition at $pin"
    }
    if {$slew > $worst} {
      set worst $slew
      set where $pin
    }
  }
  if {$worst < 0} {
    error "scan_en: no $kind enable found"
  }
  puts [format "scan_en: %s worst transition at a %s enable %.1f ps at %s" $corner \
    [string map {scan scan clock_gate "clock gate"} $kind] $worst $where]
}
