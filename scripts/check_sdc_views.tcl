# ==============================================================================
# check_sdc_views.tcl : written constraints against their sources
# ==============================================================================

source flow/settings.tcl

set mode      $::env(CHECK_MODE)
set grade     $::env(CHECK_GRADE)
set corner    $::env(CHECK_CORNER)
set side      $::env(CHECK_SIDE)
set views_dir $::env(VIEWS_DIR)
set check_dir $views_dir/check
file mkdir $check_dir

# Any slack of the two sides may differ by this much
set tolerance_ps 0.5

set written [file join $views_dir ${mode}_${grade}_$corner.sdc]
set figures_file [file join $check_dir sdc_${mode}_${grade}_${corner}_$side.txt]
file delete $figures_file

# ------------------------------------------------------------------------------
# Hand-off netlist at one corner
# ------------------------------------------------------------------------------

define_corners $corner
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib [dict get [list ss $slow_libs ff $fast_libs] $corner] {
  read_liberty -corner $corner $lib
}

read_verilog $views_dir/$design_top.v
link_design  $design_top
read_spef    $views_dir/$design_top.spef

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The source is read as the flow reads it once the tree is built. The
# written file is read as it is, and must not call on anything outside it.
if {$side eq "source"} {
  set clock_tree_built 1
  read_sdc constraints/$mode.sdc
} else {
  set channel [open $written]
  set text [read $channel]
  close $channel
  set calls [regexp -all -inline -line {^\s*(source|at_mean_arrival|mean_clock_arrival)\M.*$} $text]
  if {[llength $calls]} {
    puts "sdc: FAIL $mode $grade $corner, [file tail $written] does not stand alone: [lindex $calls 0]"
    exit
  }
  read_sdc $written
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

# Worst slack of every timed endpoint in ps, by check and path group
set figures {}
foreach {check delay} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 10000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach end $ends {
    set key   [list $check [$end path_group] [get_full_name [[$end path] pin]]]
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $figures $key] || $slack < [dict get $figures $key]} {
      dict set figures $key $slack
    }
  }
}

set channel [open $figures_file w]
dict for {key slack} $figures {
  puts $channel [list $key [format %.4f $slack]]
}
close $channel
puts "sdc: $mode $grade $corner [dict size $figures] endpoints on the $side side"

if {$side eq "source"} {
  exit
}

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

proc read_figures {file} {
  set channel [open $file]
  set found {}
  while {[gets $channel line] >= 0} {
    if {[llength $line] != 2 || [llength [lindex $line 0]] != 3
        || ![string is double -strict [lindex $line 1]]} {
      error "unparsed line '$line'"
    }
    dict set found {*}$line
  }
  close $channel
  return $found
}

# Worst slack and endpoint count of each check and path group
proc groups {figures} {
  set found {}
  dict for {key slack} $figures {
    lassign $key check group
    set name [list $check $group]
    if {[dict exists $found $name]} {
      lassign [dict get $found $name] worst count
      dict set found $name [list [expr {min($worst, $slack)}] [incr count]]
    } else {
      dict set found $name [list $slack 1]
    }
  }
  return $found
}

proc shown {value} {
  if {[string is double -strict $value]} {
    return [format %.3f $value]
  }
  return $value
}

set source_file [file join $check_dir sdc_${mode}_${grade}_${corner}_source.txt]
if {[catch {read_figures $source_file} source_figures]} {
  puts "sdc: FAIL $mode $grade $corner, no figures of the source side: $source_figures"
  exit
}
if {![dict size $source_figures] || ![dict size $figures]} {
  puts "sdc: FAIL $mode $grade $corner, a side has no timed endpoint"
  exit
}

set faults {}

set format "sdc: %-5s %-5s %-2s  %-5s  %-10s  %12s  %12s  %9s  %9s"
puts [format $format $mode $grade $corner check group "worst source" "worst view" "ends source" "ends view"]
set source_groups  [groups $source_figures]
set written_groups [groups $figures]
foreach name [lsort -unique [concat [dict keys $source_groups] [dict keys $written_groups]]] {
  lassign $name check group
  set values {}
  foreach found [list $source_groups $written_groups] {
    if {[dict exists $found $name]} {
      lappend values {*}[dict get $found $name]
    } else {
      lappend values - 0
    }
  }
  lassign $values source_worst source_count written_worst written_count
  puts [format $format $mode $grade $corner $check $group [shown $source_worst] [shown $written_worst] \
    $source_count $written_count]
  if {$source_count != $written_count} {
    lappend faults "$check $group has $source_count endpoints from the source and $written_count from [file tail $written]"
  } elseif {abs($source_worst - $written_worst) > $tolerance_ps} {
    lappend faults "$check $group worst slack [shown $source_worst] ps from the source and\
      [shown $written_worst] ps from [file tail $written]"
  }
}

# Every endpoint, so that a change off the worst path shows too
set largest 0.0
set largest_key {}
foreach key [lsort -unique [concat [dict keys $source_figures] [dict keys $figures]]] {
  if {![dict exists $source_figures $key] || ![dict exists $figures $key]} {
    lappend faults "[join $key] is timed on one side only"
    continue
  }
  set difference [expr {abs([dict get $figures $key] - [dict get $source_figures $key])}]
  if {$difference > $largest} {
    set largest $difference
    set largest_key $key
  }
  if {$difference > $tolerance_ps} {
    lappend faults "[join $key] slack [shown [dict get $source_figures $key]] ps from the source and\
      [shown [dict get $figures $key]] ps from [file tail $written]"
  }
}
if {[llength $largest_key]} {
  puts [format "sdc: %s %s %s largest difference %.4f ps at %s" $mode $grade $corner $largest [join $largest_key]]
}

foreach fault [lrange $faults 0 9] {
  puts "sdc: $mode $grade $corner $fault"
}
if {[llength $faults]} {
  puts "sdc: FAIL $mode $grade $corner, [llength $faults] of the figures differ by more than $tolerance_ps ps\
    or in their endpoints"
} else {
  puts "sdc: pass $mode $grade $corner, [dict size $written_groups] groups and [dict size $figures]\
    endpoints within $tolerance_ps ps"
}
