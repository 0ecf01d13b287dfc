# ==============================================================================
# scan_chains_spares.tcl : scan chains traced through a netlist with spares
# ==============================================================================

# Spare cells (spare_*) stand outside every chain with their outputs open,
# and the spare flip-flops are counted apart. One in a chain fails the trace.
lassign $argv netlist out_dir
set chains 16

if {![file exists $netlist]} {
  puts "scan: no netlist $netlist"
  exit 1
}
set file [open $netlist]
set text [read $file]
close $file

# ------------------------------------------------------------------------------
# Drivers of chain nets
# ------------------------------------------------------------------------------

# Repair may put buffers and inverters into a chain, so the trace passes
# through every one-input cell and counts the inversions.
set driver {}
set scan_flops 0
set spare_flops 0
foreach statement [split $text ";"] {
  if {[regexp {^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$} $statement -> left right]} {
    dict set driver $left [list buffer $right]
    continue
  }
  if {![regexp {^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$} $statement -> cell name body]} {
    continue
  }
  set pins {}
  foreach {-> pin net} [regexp -all -inline {\.(\w+)\(\s*(\\\S+|[^\s()]+)\s*\)} $body] {
    dict set pins $pin $net
  }
  if {[string match spare_* $name]} {
    if {$cell eq "SDFHx1_ASAP7_75t_L"} {
      incr spare_flops
      if {[dict exists $pins QN]} {
        dict set driver [dict get $pins QN] [list flop [dict get $pins SI] $name]
      }
    }
    continue
  }
  switch -glob $cell {
    SDFH* {
      incr scan_flops
      if {[dict exists $pins QN]} {
        dict set driver [dict get $pins QN] [list flop [dict get $pins SI] $name]
      }
    }
    BUF* - HB* {
      dict set driver [dict get $pins Y] [list buffer [dict get $pins A]]
    }
    INV* {
      dict set driver [dict get $pins Y] [list inverter [dict get $pins A]]
    }
  }
}

# ------------------------------------------------------------------------------
# Trace from each scan_out back to its scan_in
# ------------------------------------------------------------------------------

set faults {}
set seen {}
set summary [open $out_dir/chains.txt w]
set order   [open $out_dir/order.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set net "scan_out\[$chain\]"
  set names {}
  set inversions 0
  set steps 0
  while {[dict exists $driver $net] && [incr steps] <= [dict size $driver]} {
    lassign [dict get $driver $net] kind net name
    if {$kind ne "buffer"} {
      incr inversions
    }
    if {$kind eq "flop"} {
      set names [linsert $names 0 $name]
      dict incr seen $name
    }
  }
  if {$net ne "scan_in\[$chain\]"} {
    lappend faults "chain $chain starts at $net, not at scan_in\[$chain\]"
  }
  puts $summary "$chain [llength $names] [expr {$inversions % 2}]"
  puts [format "scan: chain %2d  %3d flip-flops  %2d inverters  scan_out %s" $chain [llength $names] \
    [expr {$inversions - [llength $names]}] [expr {$inversions % 2 ? "inverted" : "not inverted"}]]
  set position 0
  foreach name $names {
    puts $order "$chain [incr position] $name"
  }
}
close $summary
close $order

set twice 0
dict for {name count} $seen {
  if {$count > 1} {
    incr twice
  }
}
if {[dict size $seen] != $scan_flops || $twice} {
  lappend faults "chains hold [dict size $seen] of $scan_flops scan flip-flops, $twice of them twice"
}
dict for {name count} $seen {
  if {[string match spare_* $name]} {
    lappend faults "spare flip-flop $name is in a chain"
  }
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

foreach fault $faults {
  puts "scan: $fault"
}
puts "scan: $chains chains traced in [file tail $netlist], [dict size $seen] of $scan_flops scan flip-flops, $spare_flops spare flip-flops outside them"
exit [expr {[llength $faults] > 0}]
