# ==============================================================================
# short_arc.tcl : deliberate test bug, eq_valid late rise 100 ps short
# ==============================================================================

lassign $argv liberty
set channel [open $liberty]
set text [read $channel]
close $channel

# Pin group of eq_valid, up to the next pin
set pin_start [string first {pin("eq_valid")} $text]
if {$pin_start < 0} {
  error "fault: no pin eq_valid in $liberty"
}
set pin_end [string first {pin(} $text [expr {$pin_start + 1}]]
if {$pin_end < 0} {
  set pin_end [string length $text]
}

# The late arc is the timing group without an sdf_cond
set at $pin_start
set late -1
while {[set group [string first "timing()" $text $at]] >= 0 && $group < $pin_end} {
  set next [string first "timing()" $text [expr {$group + 1}]]
  if {$next < 0 || $next > $pin_end} {
    set next $pin_end
  }
  if {[string first sdf_cond [string range $text $group $next]] < 0} {
    set late $group
    break
  }
  set at $next
}
if {$late < 0} {
  error "fault: eq_valid has no late timing group"
}

# Every entry of its cell_rise table, 100 ps less
set table [string first "cell_rise(" $text $late]
set first [string first "values(" $text $table]
set last  [string first ");" $text $first]
if {$table < 0 || $table > $pin_end || $last < 0} {
  error "fault: no cell_rise table in the late arc of eq_valid"
}
set values [string range $text $first $last]
set shorter [regsub -all {[0-9]+\.?[0-9]*} $values {[format %.2f [expr {\0 - 100}]]}]
set shorter [subst -nobackslashes -novariables $shorter]

set channel [open $liberty w]
puts -nonewline $channel [string replace $text $first $last $shorter]
close $channel
set before [string trimright [lindex [split $values "\n"] 0] ",\\"]
set after  [string trimright [lindex [split $shorter "\n"] 0] ",\\"]
puts "fault: eq_valid late cell_rise in [file tail $liberty], first row $before now $after"
