# ==============================================================================
# clock_insertion.tcl : insertion delay of each clock at one corner, routed
# ==============================================================================
#
# Loads the routed design with the libraries of one corner alone (CORNER=ss
# or ff), the functional constraints, propagated clocks and the extracted
# parasitics, and prints the least and largest insertion delay of a rising
# edge at the register clock pins of each clock, early derate on the least
# and late derate on the largest, and their spread; then the same without the
# derates. A clock that the report does not give stops the script with an
# error.

source flow/settings.tcl

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
switch -- $corner {
  ss      { set libs $slow_libs }
  ff      { set libs $fast_libs }
  default { error "insertion: no corner $corner" }
}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_db $build_dir/final/final.odb
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $build_dir/final/final.spef

# With the derates of the constraints, then without them
proc report_insertion {corner label} {
  sta::redirect_string_begin
  report_clock_latency -digits 1
  set latency_report [sta::redirect_string_end]
  set clock_name ""
  set edge ""
  set found {}
  foreach line [split $latency_report "\n"] {
    regexp {^Clock (\S+)} $line -> clock_name
    if {[regexp {^rise -> rise} $line]} {
      set edge rise
    }
    if {[regexp {^\s*([0-9.]+)\s+([0-9.]+) latency} $line -> least most] && $edge eq "rise"} {
      puts [format "insertion: %-5s %s %.1f to %.1f ps, spread %.1f ps%s" $clock_name $corner $least $most \
        [expr {$most - $least}] $label]
      lappend found $clock_name
      set edge ""
    }
  }
  foreach clock {clk pclk} {
    if {$clock ni $found} {
      error "insertion: no latency of $clock at $corner$label"
    }
  }
}

report_insertion $corner ""
unset_timing_derate
report_insertion $corner ", without derates"

# ------------------------------------------------------------------------------
# Gated subtrees
# ------------------------------------------------------------------------------

# Registers by the clock gate that they hang behind, through the tree's
# buffers, or by the root where none is. The mean arrival of each group
# without derates shows how the tree balances the gated subtrees.
proc clock_source {iterm} {
  set net [$iterm getNet]
  while 1 {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return root
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![regexp {^(BUF|INV)} $master]} {
      error "insertion: a clock path passes $master at [$inst getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
}

set block [ord::get_db_block]
set groups {}
foreach pin [get_pins -of_objects [all_registers -clock clk] -filter "is_register_clock"] {
  set inst [$block findInst [get_full_name [$pin instance]]]
  set source [clock_source [$inst findITerm [get_property $pin name]]]
  dict lappend groups $source [get_property $pin arrival_max_rise]
}
set means {}
dict for {source arrivals} $groups {
  if {[llength $arrivals] < 2} continue
  lappend means [list $source [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [llength $arrivals]]
}
if {![llength $means]} {
  error "insertion: no gated subtree of clk found"
}
set means [lsort -real -index 1 $means]
lassign [lindex $means 0] first_source first_mean first_count
lassign [lindex $means end] last_source last_mean last_count
puts [format "insertion: clk   %s %d groups of registers by clock gate, means %.1f to %.1f ps, spread %.1f ps, without derates" \
  $corner [llength $means] $first_mean $last_mean [expr {$last_mean - $first_mean}]]
puts [format "insertion: clk   %s earliest group %s (%d registers), latest %s (%d registers)" \
  $corner $first_source $first_count $last_source $last_count]
