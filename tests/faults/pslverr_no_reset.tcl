# ==============================================================================
# pslverr_no_reset.tcl : deliberate test bug, pslverr flop loads itself
# ==============================================================================

lassign $argv netlist
set channel [open $netlist]
set text [read $channel]
close $channel

# D is taken from the flop's own QN, so no reset ever reaches it
set name u_apb_regs.pslverr
if {![regexp -indices {SDFH\w+\s+\\u_apb_regs\.pslverr\$} $text found]} {
  error "fault: no scan flop $name in $netlist"
}
set start     [lindex $found 0]
set end       [string first ";" $text $start]
set statement [string range $text $start $end]
if {![regexp {\.QN\(\s*(\\\S+ |[^\s()]+)\s*\)} $statement -> output]} {
  error "fault: $name has no QN net"
}
if {![regsub {\.D\([^)]*\)} $statement ".D($output)" changed]} {
  error "fault: $name has no D pin"
}

set channel [open $netlist w]
puts -nonewline $channel [string replace $text $start $end $changed]
close $channel
puts "fault: [lindex $changed 1] D taken from its QN $output in [file tail $netlist]"
