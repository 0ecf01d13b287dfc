# ==============================================================================
# sram_write_hold.tcl : hold of SRAM write data, by source of parasitics
# ==============================================================================
#
# Loads one stage (CHECK_DESIGN: cts, route or final) with the libraries of
# one corner (CORNER: ss or ff), the flow's constraints and either the
# placement estimate or the stage's extracted parasitics (PARASITICS:
# estimate or extracted), and prints for each SRAM the worst hold path into
# its write data pins: slack, clock arrival at the launching register and at
# the SRAM clock pin against the register mean, and the path delay from the
# launching clock pin to the write data pin. It then
# counts the write data pins under the hold margin of the flow, and the hold
# buffers in front of them, with the write data bits whose SRAM loads are
# only partly behind a hold buffer.

source flow/settings.tcl

set design     [expr {[info exists ::env(CHECK_DESIGN)] ? $::env(CHECK_DESIGN) : "final"}]
set corner     [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ff"}]
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "extracted"}]
switch -- $corner {
  ss      { set libs $slow_libs }
  ff      { set libs $fast_libs }
  default { error "write_hold: no corner $corner" }
}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_db $build_dir/$design/$design.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
source $platform_dir/setRC.tcl

switch -- $parasitics {
  estimate {
    set_wire_rc -clock -layer $clock_layer
    estimate_parasitics -placement
  }
  extracted {
    set spef [expr {$design eq "final" ? "$build_dir/final/final.spef" : "$build_dir/$design/$design.spef"}]
    if {![file exists $spef]} {
      error "write_hold: no extracted parasitics for $design ($spef)"
    }
    read_spef $spef
  }
  default { error "write_hold: no parasitics $parasitics" }
}

set block [ord::get_db_block]
set mean  [mean_clock_arrival clk]
puts [format "write_hold: %s, %s, %s parasitics, register mean %.1f ps" $design $corner $parasitics $mean]

# ------------------------------------------------------------------------------
# Worst path of each SRAM
# ------------------------------------------------------------------------------

set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $ram_master} {
    lappend rams [$inst getName]
  }
}
set rams [lsort $rams]

set total_low 0
set total_negative 0
foreach ram $rams {
  set pins [get_pins $ram/wd_in*]
  if {[llength $pins] != 128} {
    error "write_hold: $ram has [llength $pins] write data pins"
  }
  set ends [find_timing_paths -path_delay min -to $pins -group_path_count 1]
  if {[llength $ends] != 1} {
    error "write_hold: no hold path into $ram"
  }
  set end    [lindex $ends 0]
  set points [$end points]
  set launch [expr {[[lindex $points 0] arrival] * 1e12}]
  set start  [get_full_name [[lindex $points 0] pin]]
  set capture [expr {[$end target_clk_arrival] * 1e12}]

  set low 0
  set negative 0
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {$slack < $eco_hold_margin} {
      incr low
    }
    if {$slack < 0} {
      incr negative
    }
  }
  incr total_low $low
  incr total_negative $negative
  set arrival [expr {[$end data_arrival_time] * 1e12}]
  puts [format "write_hold: %-40s slack %6.1f ps  launch %+6.1f  capture %+6.1f  path %5.1f ps  under margin %3d  missed %3d  from %s" \
    $ram [expr {[$end slack] * 1e12}] [expr {$launch - $mean}] [expr {$capture - $mean}] \
    [expr {$arrival - $launch}] $low $negative $start]
}
puts "write_hold: $total_low write data pins under the margin of $eco_hold_margin ps, $total_negative missed"

# ------------------------------------------------------------------------------
# Hold buffers in front of the write data
# ------------------------------------------------------------------------------

# A bit of one buffer drives the same pin of each of its SRAMs; a bit whose
# loads stand partly behind hold buffers was repaired load by load
proc driver_of {iterm} {
  set net [$iterm getNet]
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

set buffered 0
set behind_ram {}
set bits {}
foreach ram $rams {
  set inst [$block findInst $ram]
  set group [lindex [split $ram .] 0]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match wd_in* $pin]} continue
    set driver [driver_of $iterm]
    set behind [expr {$driver ne "" && [string match hold* [$driver getName]]}]
    incr buffered $behind
    dict incr behind_ram $ram $behind
    dict lappend bits "$group $pin" $behind
  }
}
foreach ram $rams {
  puts [format "write_hold: %-40s %3d write data pins behind a hold buffer" $ram [dict get $behind_ram $ram]]
}
set partial 0
set whole 0
dict for {bit loads} $bits {
  set count [tcl::mathop::+ {*}$loads]
  if {$count == [llength $loads]} {
    incr whole
  } elseif {$count > 0} {
    incr partial
  }
}
puts "write_hold: $buffered write data pins behind a hold buffer; of [dict size $bits] bits, $partial partly and $whole wholly"
