# ==============================================================================
# cut_chain.tcl : deliberate test bug, scan enable of one flop tied low
# ==============================================================================

lassign $argv netlist
set channel [open $netlist]
set text [read $channel]
close $channel

# A reciprocal seed flop of a core chain loads its D pin in shift, which cuts
# its chain there while the chain's wiring still traces whole
set name {u_filter_engine.u_reciprocal.seed_q[0]}
if {![regexp -indices {SDFH\w+\s+\\u_filter_engine\.u_reciprocal\.seed_q\[0\]\$} $text found]} {
  error "fault: no scan flop $name in $netlist"
}
set start     [lindex $found 0]
set end       [string first ";" $text $start]
set statement [string range $text $start $end]
if {![regsub {\.SE\([^)]*\)} $statement {.SE(1'b0)} changed]} {
  error "fault: $name has no SE pin"
}

set channel [open $netlist w]
puts -nonewline $channel [string replace $text $start $end $changed]
close $channel
puts "fault: [lindex $changed 1] SE tied to 1'b0 in [file tail $netlist]"
