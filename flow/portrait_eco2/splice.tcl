# ==============================================================================
# splice.tcl : routed ECO nets into a copy of part A's DEF
# ==============================================================================

# tclsh flow/portrait_eco2/splice.tcl START_DEF ROUTED_DEF NETS OUT_DEF
# The nets listed in NETS take their statement from ROUTED_DEF, new nets are
# appended, and every other line of START_DEF is kept as it is.
lassign $argv start_def routed_def nets_file out_def

proc read_lines {path} {
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel
  return $lines
}

# Net statements of the NETS section: name, first line, last line
proc net_statements {lines} {
  set statements {}
  set inside 0
  set name ""
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^NETS ([0-9]+) ;} $line]} {
      set inside 1
      continue
    }
    if {[regexp {^END NETS} $line]} {
      return $statements
    }
    if {!$inside} continue
    if {$name eq "" && [regexp {^\s*- (\S+)} $line -> raw]} {
      set name  [string map {\\ {}} $raw]
      set first $index
    }
    if {$name ne "" && [regexp {;\s*$} $line]} {
      dict set statements $name [list $first $index]
      set name ""
    }
  }
  error "splice: no END NETS"
}

set start  [read_lines $start_def]
set routed [read_lines $routed_def]
set nets   [read_lines $nets_file]
set nets   [lsearch -all -inline -not -exact $nets ""]

set start_nets  [net_statements $start]
set routed_nets [net_statements $routed]

# Statements to put in place, by first line of the start DEF
set replace {}
set added {}
foreach name $nets {
  if {![dict exists $routed_nets $name]} {
    error "splice: $name is not among the routed nets"
  }
  lassign [dict get $routed_nets $name] first last
  set text [lrange $routed $first $last]
  if {![regexp {\+ ROUTED} [join $text]]} {
    error "splice: $name has no wiring in $routed_def"
  }
  if {[dict exists $start_nets $name]} {
    dict set replace [lindex [dict get $start_nets $name] 0] [list [lindex [dict get $start_nets $name] 1] $text]
  } else {
    lappend added {*}$text
  }
}

set out {}
set count 0
for {set index 0} {$index < [llength $start]} {incr index} {
  set line [lindex $start $index]
  if {[dict exists $replace $index]} {
    lassign [dict get $replace $index] last text
    lappend out {*}$text
    set index $last
    continue
  }
  if {[regexp {^NETS ([0-9]+) ;} $line -> total]} {
    set line "NETS [expr {$total + [llength [lsearch -all -regexp $added {^\s*- }]]}] ;"
    incr count
  }
  if {[regexp {^END NETS} $line]} {
    lappend out {*}$added
  }
  lappend out $line
}
if {$count != 1} {
  error "splice: $count NETS headers in $start_def"
}

set channel [open $out_def w]
puts -nonewline $channel [join $out "\n"]
close $channel
puts "splice: [dict size $replace] nets replaced, [llength [lsearch -all -regexp $added {^\s*- }]] nets added, $out_def"
