# ==============================================================================
# check_stages.tcl : worst path delay of each register stage
# ==============================================================================

source flow/settings.tcl

# ------------------------------------------------------------------------------
# Stage table
# ------------------------------------------------------------------------------

# The table of section 11 of the specification is read as written: a simple
# table whose header names the columns Stage, From, To and Window. From and To
# hold register names with * (written with dots between levels, as in the
# flat netlist), and Window the least and largest path delay in ps.
proc read_stage_table {file} {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel

  set start [lsearch -regexp $lines {^11\. }]
  if {$start < 0} {
    error "stages: no section 11 in $file"
  }
  set lines [lrange $lines $start end]
  set stop [lsearch -regexp [lrange $lines 1 end] {^[0-9]+\. }]
  if {$stop >= 0} {
    set lines [lrange $lines 0 $stop]
  }

  # Every simple table of the section is a stage table
  set stages {}
  set at 0
  while {[set rule [lsearch -start $at -regexp $lines {^=+( +=+)+ *$}]] >= 0} {
    set at [read_table $lines $rule stages]
  }
  if {![llength $stages]} {
    error "stages: section 11 of $file holds no table yet"
  }
  return $stages
}

# Reads the table whose first rule is at line rule, appends its stages and
# returns the line after its last rule
proc read_table {lines rule stages_name} {
  upvar 1 $stages_name stages

  # Column spans from the rule line
  set spans {}
  set at 0
  while {[regexp -start $at -indices {=+} [lindex $lines $rule] span]} {
    lappend spans $span
    set at [expr {[lindex $span 1] + 1}]
  }

  set rows {}
  set rules 1
  set index $rule
  foreach line [lrange $lines [expr {$rule + 1}] end] {
    incr index
    if {[regexp {^=+( +=+)+ *$} $line]} {
      incr rules
      if {$rules == 3} break
      continue
    }
    if {[string trim $line] eq ""} continue
    set cells {}
    foreach span $spans {
      lassign $span first last
      if {$span eq [lindex $spans end]} {
        set last end
      }
      lappend cells [string trim [string range $line $first $last]]
    }
    if {[lindex $cells 0] eq "" && [llength $rows]} {
      set previous [lindex $rows end]
      set joined {}
      foreach old $previous new $cells {
        lappend joined [string trim "$old $new"]
      }
      lset rows end $joined
    } else {
      lappend rows $cells
    }
  }

  set header [lindex $rows 0]
  set columns {}
  foreach name {stage from to window} {
    set column [lsearch -nocase -glob $header "$name*"]
    if {$column < 0} {
      error "stages: a table of section 11 has no column $name"
    }
    lappend columns $column
  }

  foreach row [lrange $rows 1 end] {
    set fields {}
    foreach column $columns {
      lappend fields [string map {` {}} [lindex $row $column]]
    }
    lassign $fields name from to window
    set bounds [regexp -all -inline {[0-9]+} $window]
    if {[llength $bounds] != 2} {
      error "stages: window '$window' of $name is not two numbers"
    }
    lappend stages [list $name [split $from ", "] [split $to ", "] {*}$bounds]
  }
  return [expr {$index + 1}]
}

set stages [read_stage_table doc/specification.rst]

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# The synthesized netlist with ideal wires, the placed design with estimated
# wires, or the routed design with its extracted parasitics and clock tree
set design [expr {[info exists ::env(CHECK_DESIGN)] ? $::env(CHECK_DESIGN) : "place_repair"}]
if {$design eq "synth"} {
  read_libraries
  read_verilog $build_dir/synth/synth.v
  link_design $design_top
  read_sdc $func_sdc
} elseif {$design eq "final"} {
  load_checkpoint $design
  set_propagated_clock [all_clocks]
  read_spef $build_dir/final/final.spef
} else {
  load_checkpoint $design
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

proc registers {patterns} {
  set cells {}
  foreach pattern $patterns {
    if {$pattern eq ""} continue
    lappend cells {*}[get_cells $pattern]
  }
  return $cells
}

set faults 0
set delays {}
set slacks {}
foreach stage $stages {
  lassign $stage name from to least most
  set starts [registers $from]
  set ends   [registers $to]
  if {![llength $starts] || ![llength $ends]} {
    puts "stage $name: FAIL no registers match"
    incr faults
    continue
  }
  set ends_found [find_timing_paths -from $starts -to $ends -path_delay max -group_path_count 1]
  if {![llength $ends_found]} {
    puts "stage $name: FAIL no timed path"
    incr faults
    continue
  }
  set end   [lindex $ends_found 0]
  set delay [sta::time_sta_ui [expr {[$end data_arrival_time] - [$end source_clk_latency]}]]
  set slack [sta::time_sta_ui [$end slack]]
  # After routing the stages are judged by slack, before it by their windows
  if {$design eq "final"} {
    set inside [expr {$slack > 0}]
  } else {
    set inside [expr {$delay >= $least && $delay <= $most}]
  }
  if {!$inside} {
    incr faults
  }
  lappend delays $delay
  lappend slacks $slack
  # With a built tree the arrival holds the launching clock's insertion delay
  set measure [expr {$design eq "final" ? "arrival" : "delay"}]
  puts [format "stage %-24s %-7s %6.1f ps  slack %6.1f ps  window %d to %d  %s  %s" \
    $name $measure $delay $slack $least $most [expr {$inside ? "pass" : "FAIL"}] \
    [get_full_name [[$end path] pin]]]
}

if {[llength $delays]} {
  set spread [expr {[tcl::mathfunc::max {*}$delays] - [tcl::mathfunc::min {*}$delays]}]
  if {$design ne "final"} {
    puts [format "stage spread %.1f ps over %d stages" $spread [llength $delays]]
  }
  set slack_spread [expr {[tcl::mathfunc::max {*}$slacks] - [tcl::mathfunc::min {*}$slacks]}]
  puts [format "stage slack from %.1f to %.1f ps, spread %.1f ps" \
    [tcl::mathfunc::min {*}$slacks] [tcl::mathfunc::max {*}$slacks] $slack_spread]
  if {$design eq "final" && $slack_spread > 250} {
    puts "stage balance: FAIL the loosest stage is more than 250 ps from the tightest"
    incr faults
  }
}
# Insertion delay and its spread over the register clock pins of each clock
if {$design eq "final"} {
  sta::redirect_string_begin
  report_clock_latency -digits 1
  set latency_report [sta::redirect_string_end]
  set clock_name ""
  set edge ""
  foreach line [split $latency_report "\n"] {
    regexp {^Clock (\S+)} $line -> clock_name
    if {[regexp {^rise -> rise} $line]} {
      set edge rise
    }
    if {[regexp {^\s*([0-9.]+)\s+([0-9.]+) latency} $line -> least most] && $edge eq "rise"} {
      puts [format "clock %-5s insertion %.1f to %.1f ps, spread %.1f ps" $clock_name $least $most \
        [expr {$most - $least}]]
      set edge ""
    }
  }
}

puts "stages: [expr {[llength $stages] - $faults}] passed, $faults failed"
if {$faults} {
  error "stage windows missed"
}
