# ==============================================================================
# check_frozen.tcl : files and placed database against a release manifest
# ==============================================================================

# tclsh tests/frozen/check_frozen.tcl MANIFEST
set manifest [lindex $argv 0]

set channel [open $manifest]
set lines [split [read -nonewline $channel] "\n"]
close $channel

set checked 0
set faults {}
foreach line $lines {
  if {[string match "#*" $line]} continue
  if {![regexp {^([0-9a-f]{64})  (\S+)$} $line -> wanted file]} {
    puts "frozen: FAIL  unreadable line in $manifest: $line"
    lappend faults $line
    continue
  }
  incr checked
  if {![file isfile $file]} {
    lappend faults "$file is missing"
  } elseif {[lindex [exec sha256sum $file] 0] ne $wanted} {
    lappend faults "$file differs"
  }
}

foreach fault $faults {
  puts "frozen: FAIL  $fault"
}
if {$checked == 0 || [llength $faults]} {
  puts "frozen: FAIL  [llength $faults] of $checked files differ from $manifest"
  exit 1
}
puts "frozen: pass  $checked files as $manifest gives them"
