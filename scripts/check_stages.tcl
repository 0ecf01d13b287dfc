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
proc read_stage_table {file section} {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel

  set start [lsearch -regexp $lines "^$section\\. "]
  if {$start < 0} {
    error "stages: no section $section in $file"
  }
  set lines [lrange $lines $start end]
  set stop [lsearch -regexp [lrange $lines 1 end] {^[0-9]+\. }]
  if {$stop >= 0} {
    set lines [lrange $lines 0 $stop]
  }

  # Every simple table of the section is a stage table, under the last
  # subsection title above it
  set stages {}
  set at 0
  set heading ""
  while {[set rule [lsearch -start $at -regexp $lines {^=+( +=+)+ *$}]] >= 0} {
    foreach underline [lsearch -all -regexp [lrange $lines $at $rule] {^-{3,} *$}] {
      set heading [lindex $lines [expr {$at + $underline - 1}]]
    }
    set at [read_table $lines $rule $heading stages]
  }
  if {![llength $stages]} {
    error "stages: section $section of $file holds no table yet"
  }

  # The windows hold for the core period that the section states
  if {![regexp {core period of ([0-9]+) ps} [join $lines " "] -> period]} {
    error "stages: section $section of $file states no core period for its windows"
  }
  return [list $period $stages]
}

# Reads the table whose first rule is at line rule, appends its stages and
# returns the line after its last rule
proc read_table {lines rule heading stages_name} {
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
      error "stages: a stage table has no column $name"
    }
    lappend columns $column
  }
  lappend columns [lsearch -nocase -glob $header "name*"]

  foreach row [lrange $rows 1 end] {
    set fields {}
    foreach column $columns {
      lappend fields [string map {` {}} [lindex $row $column]]
    }
    lassign $fields name from to window title
    set bounds [regexp -all -inline {[0-9]+} $window]
    if {[llength $bounds] != 2} {
      error "stages: window '$window' of $name is not two numbers"
    }
    lappend stages [list $name [split $from ", "] [split $to ", "] {*}$bounds $title $heading]
  }
  return [expr {$index + 1}]
}

# The ECO of release 1.3 has a stage table of its own, in its own document
set table_file    [expr {[info exists ::env(STAGE_TABLE)] ? $::env(STAGE_TABLE) : "doc/specification.rst"}]
set table_section [expr {[info exists ::env(STAGE_SECTION)] ? $::env(STAGE_SECTION) : 11}]
set table_source  [expr {[info exists ::env(STAGE_SOURCE)] ? $::env(STAGE_SOURCE) : "the specification"}]
lassign [read_stage_table $table_file $table_section] window_period stages

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# The synthesized netlist with ideal wires, the placed design with estimated
# wires, or the routed design with its extracted parasitics and clock tree
set design [expr {[info exists ::env(CHECK_DESIGN)] ? $::env(CHECK_DESIGN) : "place_repair"}]

# The report is removed first, so that a failed check leaves none behind
set report [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : ""}]
if {$report ne ""} {
  file delete $report
  if {$design ne "final"} {
    error "stages: the stage report is written from the routed design only"
  }
}

set database   $build_dir/final/final.odb
set parasitics $build_dir/final/final.spef
if {$design eq "final"} {
  foreach file [list $database $parasitics] {
    if {![file exists $file]} {
      error "stages: no routed design, $file is missing"
    }
  }
}

if {$design eq "synth"} {
  read_libraries
  read_verilog $build_dir/synth/synth.v
  link_design $design_top
  read_sdc $func_sdc
} elseif {$design eq "final"} {
  load_checkpoint $design
  set_propagated_clock [all_clocks]
  read_spef $parasitics
} elseif {$design eq "cts"} {
  load_checkpoint $design
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
} else {
  load_checkpoint $design
  estimate_parasitics -placement
}

set period [get_property [get_clocks clk] period]
if {abs($period - $window_period) > 0.5} {
  error "stages: the windows are stated for a period of $window_period ps and clk has $period ps"
}

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# A register by its instance, an SRAM by its pin
proc path_point {pin} {
  set cell [$pin instance]
  if {[get_property $cell ref_name] eq $::ram_master} {
    return [get_full_name $pin]
  }
  return [get_full_name $cell]
}

proc registers {patterns} {
  set cells {}
  foreach pattern $patterns {
    if {$pattern eq ""} continue
    lappend cells {*}[get_cells $pattern]
  }
  return $cells
}

set faults  0
set outside 0
set delays  {}
set slacks {}
set measured {}
foreach stage $stages {
  lassign $stage name from to least most title heading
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
  # After routing the stages are judged by slack, on the placed design by
  # their windows. On the synthesized netlist, which has no wires yet, the
  # windows are a prediction that is reported and not judged.
  set propagated [expr {$design in {cts final}}]
  if {$propagated} {
    set inside [expr {$slack > 0}]
  } else {
    set inside [expr {$delay >= $least && $delay <= $most}]
  }
  if {!$inside && $design eq "synth"} {
    incr outside
  } elseif {!$inside} {
    incr faults
  }
  lappend delays $delay
  lappend slacks $slack
  # With a built tree the arrival holds the launching clock's insertion delay
  set measure [expr {$propagated ? "arrival" : "delay"}]
  if {$design eq "synth"} {
    set verdict [expr {$inside ? "inside" : "outside"}]
  } else {
    set verdict [expr {$inside ? "pass" : "FAIL"}]
  }
  puts [format "stage %-24s %-7s %6.1f ps  slack %6.1f ps  window %d to %d  %s  %s" \
    $name $measure $delay $slack $least $most $verdict \
    [get_full_name [[$end path] pin]]]

  # Clock arrival at the launching and the capturing register or SRAM of
  # the path, and the reconvergence pessimism that the check takes back
  set launch_clock 0.0
  set capture_clock 0.0
  set pessimism 0.0
  if {$propagated} {
    set start_cell [[[[$end path] start_path] pin] instance]
    set clock_pin [lindex [get_pins -quiet -of_objects $start_cell -filter "is_register_clock"] 0]
    if {$clock_pin eq ""} {
      error "stages: no clock pin found on [get_full_name $start_cell]"
    }
    set launch_clock  [get_property $clock_pin arrival_max_rise]
    set capture_clock [sta::time_sta_ui [[$end target_clk_path] arrival]]
    set pessimism     [sta::time_sta_ui [$end crpr]]
    puts [format "stage %-24s clock   launch %6.1f ps  capture %6.1f ps  pessimism %5.1f ps  skew %6.1f ps" \
      $name $launch_clock $capture_clock $pessimism [expr {$launch_clock - $capture_clock - $pessimism}]]
  }

  # Which side of the stage is an SRAM, for the report
  set memory {}
  foreach {side cells} [list start $starts end $ends] {
    foreach cell $cells {
      if {[get_property $cell ref_name] eq $ram_master} {
        lappend memory $side
        break
      }
    }
  }
  set points {}
  set path_memory {}
  foreach {side pin} [list start [[[$end path] start_path] pin] end [[$end path] pin]] {
    lappend points [path_point $pin]
    if {[get_property [$pin instance] ref_name] eq $ram_master} {
      lappend path_memory $side
    }
  }
  dict set measured $name [list $title $heading {*}$points $delay $slack $memory $path_memory \
    $launch_clock $capture_clock $pessimism]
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

if {$design eq "synth"} {
  puts "stages: [expr {[llength $stages] - $faults}] reported, $outside outside their windows (prediction), $faults failed"
} else {
  puts "stages: [expr {[llength $stages] - $faults}] passed, $faults failed"
}
if {$faults} {
  error "stage windows missed"
}

# ------------------------------------------------------------------------------
# Stage slack report
# ------------------------------------------------------------------------------

if {$report eq ""} {
  exit
}

# A simple table, each column as wide as its widest entry, with numbers to
# the right
proc rst_table {header rows} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set column 0
    foreach cell $row {
      lset widths $column [expr {max([lindex $widths $column], [string length $cell])}]
      incr column
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  lappend lines [string trimright [join [lmap cell $header width $widths {format %-*s $width $cell}] "  "]]
  lappend lines $rule
  foreach row $rows {
    set cells [lmap cell $row width $widths {
      format [expr {[string is double -strict $cell] ? "%*s" : "%-*s"}] $width $cell
    }]
    lappend lines [string trimright [join $cells "  "]]
  }
  lappend lines $rule
  return [join $lines "\n"]
}

proc rst_section {title} {
  return "$title\n[string repeat = [string length $title]]"
}

# A paragraph in lines of at most 76 characters
proc rst_paragraph {text} {
  set lines {}
  set line ""
  foreach word [regexp -all -inline {\S+} $text] {
    if {$line ne "" && [string length "$line $word"] > 76} {
      lappend lines $line
      set line $word
    } else {
      set line [string trim "$line $word"]
    }
  }
  lappend lines $line
  return [join $lines "\n"]
}

# Stages by the subsection of the specification that lists them
set groups {}
dict for {name figures} $measured {
  set subsection [lindex $figures 1]
  dict lappend groups [string trim [regsub {^[0-9.]+\s+} $subsection {}]] $name
}

set order    [lsort -real -index 1 [lmap {name figures} $measured {list $name [lindex $figures 5]}]]
set tightest [lindex $order 0]
set loosest  [lindex $order end]
set estimated [lmap {name figures} $measured {
  if {![llength [lindex $figures 6]]} continue
  set name
}]

set text {}
lappend text \
  ".." \
  "   [string repeat = 75]" \
  "   [file tail $report] : generated stage slack report of the routed macro" \
  "   [string repeat = 75]" \
  "" \
  "======================================" \
  "Fuzhou-MMSE register stage slack at SS" \
  "======================================" \
  "" \
  [rst_paragraph "This report is generated by the stage check, scripts/check_stages.tcl, run\
   as make stage_report. It read the routed database $database with\
   its parasitics $parasitics, and every figure below comes\
   from that database. The report is written again from the next routed\
   database and is not edited by hand."] \
  "" \
  [rst_section "1. Timing basis"] \
  "" \
  [rst_paragraph "The macro is timed at SS with the extracted parasitics, propagated clocks,\
   the functional constraints and their derates, at a core period of\
   [format %.0f $period] ps. The stages and their\
   registers are those of the register stage tables of $table_source.\
   For each stage the worst setup path from any of its start registers to\
   any of its end registers is given, with its start and end register, or\
   the SRAM pin where the path starts or ends at an SRAM. The arrival counts\
   from the launching clock edge at the clock port, so it holds the launching\
   clock's insertion delay. The specification requires the slack of every\
   stage to be positive and the loosest stage to lie within 250 ps of the\
   tightest."] \
  ""

set number 1
dict for {heading names} $groups {
  incr number
  set rows {}
  foreach name $names {
    lassign [dict get $measured $name] title subsection start finish delay slack memory
    lappend rows [list $name $title "``$start``" "``$finish``" [format %.1f $delay] [format %.1f $slack] \
      [expr {[llength $memory] ? "estimate" : ""}]]
  }
  lappend text [rst_section "$number. $heading"] "" \
    [rst_paragraph "The worst path of each stage of the [string tolower $heading] is given in the\
    next table."] "" \
    [rst_table {Stage Name Start End "Arrival ps" "Slack ps" Basis} $rows] ""
}

incr number
set least  [lindex $tightest 1]
set most   [lindex $loosest 1]
set spread [expr {$most - $least}]
set rows [list \
  [list "Tightest stage" [lindex $tightest 0] [format %.1f $least]] \
  [list "Loosest stage"  [lindex $loosest 0]  [format %.1f $most]] \
  [list "Spread"         ""                    [format %.1f $spread]] \
  [list "Limit of the spread" ""               250.0]]
lappend text [rst_section "$number. Stage balance"] "" \
  [rst_paragraph "Every one of the [dict size $measured] stages has positive slack. The\
   tightest and the loosest stage are compared in the next table with the\
   specification's limit on their spread."] "" \
  [rst_table {Figure Stage "Slack ps"} $rows] ""

incr number
set rows {}
dict for {name figures} $measured {
  lassign $figures title subsection start finish delay slack memory path_memory launch_clock capture_clock \
    pessimism
  lappend rows [list $name $title [format %.1f $launch_clock] [format %.1f $capture_clock] \
    [format %.1f $pessimism] [format %.1f [expr {$launch_clock - $capture_clock - $pessimism}]] \
    [format %.1f $slack]]
}
lappend text [rst_section "$number. Clock arrival"] "" \
  [rst_paragraph "The clock arrives at the launching and the capturing register or SRAM of\
   each stage's worst path as given in the next table, from the clock edge\
   at the port, the launch at its latest and the capture at its earliest.\
   The check takes the reconvergence pessimism of the two back, so the skew\
   that the path loses is the launch less the capture and the pessimism."] "" \
  [rst_table {Stage Name "Launch ps" "Capture ps" "Pessimism ps" "Skew ps" "Slack ps"} $rows] ""

incr number
set rows {}
foreach name $estimated {
  lassign [dict get $measured $name] title subsection start finish delay slack memory path_memory
  lappend rows [list $name $title [join $memory " and "] \
    [expr {[llength $path_memory] ? [join $path_memory " and "] : "neither"}]]
}
lappend text [rst_section "$number. Estimates"] "" \
  [rst_paragraph "The SRAM has a typical timing view only, which the slow corner uses with\
   its delays derated by 10%. The stages in the next table start or end at\
   an SRAM, so their figures rest on that model and are estimates, also\
   where the worst path itself runs between registers. They are marked as\
   such in the tables above."] "" \
  [rst_table {Stage Name "SRAM at" "SRAM on the worst path at"} $rows] ""

set channel [open $report.part w]
puts -nonewline $channel [join $text "\n"]
close $channel
file rename -force $report.part $report
puts "stages: report written to $report"
