#!/usr/bin/env tclsh
# ==============================================================================
# power_groups.tcl : sign-off's workload power by group, kind and instance
# ==============================================================================
#
# Reads the power results of a sign-off run (report.json and the per-instance
# table power/instances.tsv) and prints the group totals, the largest
# instances, and the power of each unit split by kind of cell. Sign-off adds a
# fixed power to each SRAM beyond its Liberty view; the table holds the
# Liberty part, and the difference to the macro total is printed as its own
# line.
#
#   tclsh scripts/power_groups.tcl SIGNOFF_DIR [DEPTH] [TOP]
#
# A missing file, a figure that the report lacks or a line that can't be read
# stops the script with an error.

package require json

lassign $argv dir depth top
if {$dir eq ""} {
  puts stderr "usage: power_groups.tcl SIGNOFF_DIR \[DEPTH\] \[TOP\]"
  exit 2
}
if {$depth eq ""} { set depth 1 }
if {$top eq ""}   { set top 10 }

proc read_file {path} {
  if {![file readable $path]} {
    error "power: $path is missing"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

set figures [dict get [json::json2dict [read_file $dir/report.json]] figures]
foreach name {power_mw macro_power_mw clock_power_mw sequential_power_mw combinational_power_mw
              internal_power_mw switching_power_mw leakage_power_mw} {
  if {![dict exists $figures $name]} {
    error "power: report.json has no figure $name"
  }
}

# Kind of each instance, by cell and by the name that the flow gave it
proc kind {name cell} {
  switch -glob -- $cell {
    fakeram*  { return sram }
    ICG*      { return clock_gate }
    SDF* - DFF* - DHL* - DLL* { return register }
    TAPCELL* - FILLER* - DECAP* { return fill }
  }
  if {[string match clkbuf* $name] || [string match clkload* $name]} {
    return clock_tree
  }
  if {[string match hold* $name]} {
    return hold_buffer
  }
  return logic
}

proc unit {name depth} {
  set parts [split [string map {\\ {}} $name] .]
  if {[llength $parts] == 1} {
    return (top)
  }
  return [join [lrange $parts 0 [expr {min($depth, [llength $parts] - 1) - 1}]] .]
}

set rows  {}
set sum   {}
set count {}
set lines [split [string trim [read_file $dir/power/instances.tsv]] \n]
if {[lindex $lines 0] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  error "power: unexpected header in instances.tsv: [lindex $lines 0]"
}
set total 0.0
foreach line [lrange $lines 1 end] {
  set fields [split $line \t]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
    error "power: unreadable line in instances.tsv: $line"
  }
  lassign $fields name cell internal switching leakage power
  set kind [kind $name $cell]
  set unit [expr {$kind eq "clock_tree" ? "(clock tree)" : [unit $name $depth]}]
  dict incr count $unit,$kind
  foreach {key value} [list $unit,$kind $power $kind $power unit:$unit $power] {
    if {![dict exists $sum $key]} { dict set sum $key 0.0 }
    dict set sum $key [expr {[dict get $sum $key] + $value}]
  }
  set total [expr {$total + $power}]
  lappend rows [list $name $cell $power $internal $switching $leakage]
}

proc mw {watts} { format %.3f [expr {1000.0 * $watts}] }
set sram_liberty [expr {[dict exists $sum sram] ? [dict get $sum sram] : 0.0}]
set sram_added   [expr {[dict get $figures macro_power_mw] - 1000.0 * $sram_liberty}]

puts "power: sign-off groups (mW)"
foreach name {power_mw macro_power_mw clock_power_mw sequential_power_mw combinational_power_mw
              internal_power_mw switching_power_mw leakage_power_mw} {
  puts [format "power:   %-24s %8.3f" $name [dict get $figures $name]]
}
puts [format "power:   %-24s %8.3f" "SRAM Liberty" [mw $sram_liberty]]
puts [format "power:   %-24s %8.3f" "SRAM added by sign-off" $sram_added]
puts [format "power:   %-24s %8.3f (sum of the instance table)" "instances" [mw $total]]

puts "power: the $top largest instances (mW: total, internal, switching, leakage)"
foreach row [lrange [lsort -real -decreasing -index 2 $rows] 0 [expr {$top - 1}]] {
  lassign $row name cell power internal switching leakage
  puts [format "power:   %-44s %-22s %7s %7s %7s %7s" $name $cell [mw $power] [mw $internal] [mw $switching] [mw $leakage]]
}

puts "power: units by kind of cell (mW, cells)"
set units {}
dict for {key value} $sum {
  if {[string match unit:* $key]} {
    lappend units [list [string range $key 5 end] $value]
  }
}
foreach entry [lsort -real -decreasing -index 1 $units] {
  lassign $entry unit value
  set parts {}
  foreach kind {sram clock_gate clock_tree register hold_buffer logic} {
    if {[dict exists $sum $unit,$kind]} {
      lappend parts [format "%s %s (%d)" $kind [mw [dict get $sum $unit,$kind]] [dict get $count $unit,$kind]]
    }
  }
  puts [format "power:   %-40s %8s  %s" $unit [mw $value] [join $parts ", "]]
}
