# ==============================================================================
# check_views.tcl : flat timing against the macro's timing models
# ==============================================================================

source flow/settings.tcl
set clock_tree_built 1

set corner    $::env(CHECK_CORNER)
set side      $::env(CHECK_SIDE)
set views_dir $::env(VIEWS_DIR)
set check_dir $views_dir/check
file mkdir $check_dir

# A model figure passes within the larger of these of the flat figure
set tolerance_ps  5.0
set tolerance_pct 2.0

# ------------------------------------------------------------------------------
# Boundary netlist
# ------------------------------------------------------------------------------

# The model is timed as an instance of a top level that carries the macro's
# ports straight to it, with the ports' names
set netlist [open $views_dir/$design_top.v]
set declarations {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*wire\s} $line]} {
    break
  }
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
    lappend declarations [list $direction [string trim $range] $name]
  }
}
close $netlist

set boundary_top ${design_top}_boundary
set boundary     $check_dir/boundary.v
set names        [lmap declaration $declarations {lindex $declaration 2}]
set channel [open $boundary w]
puts $channel "module $boundary_top ([join $names {, }]);"
foreach declaration $declarations {
  lassign $declaration direction range name
  puts $channel "  $direction $range $name;"
}
puts $channel "  $design_top u_mmse ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $channel "endmodule"
close $channel

# ------------------------------------------------------------------------------
# Design at one corner
# ------------------------------------------------------------------------------

define_corners $corner
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib [dict get [list ss $slow_libs ff $fast_libs] $corner] {
  read_liberty -corner $corner $lib
}

# The written constraints name the macro's own reference pins, which the
# model hides, so the model side reads them from the source. Port delays
# drop out of the figures either way.
if {$side eq "flat"} {
  read_verilog $views_dir/$design_top.v
  link_design  $design_top
  read_spef    $views_dir/$design_top.spef
  read_sdc $views_dir/views_${::env(VIEWS_GRADE)}_$corner.sdc
} else {
  read_lef     $views_dir/$design_top.lef
  read_liberty -corner $corner $views_dir/${design_top}_$corner.lib
  read_verilog $boundary
  link_design  $boundary_top
  read_sdc constraints/views.sdc
}
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Figures at the boundary
# ------------------------------------------------------------------------------

# Figures in ps from the worst path of a report in json. An input's setup
# figure is its data delay to the register, less the register's clock
# latency, plus the setup time; its hold figure is the latency plus the hold
# time, less the data delay. An output's figure is its arrival after the
# launching clock edge at the clk or pclk port. Port delays and uncertainty
# drop out, so both sessions give the model's own arc values.
proc arrivals {text} {
  lmap {match value} [regexp -all -inline {"arrival": ([-+.e0-9]+)} $text] {expr {$value * 1e12}}
}

proc field {text name} {
  regexp "\"$name\": (\[-+.e0-9\]+)" $text -> value
  expr {$value * 1e12}
}

proc figure {check report} {
  if {![regexp {"source_path": \[(.*?)\]\s*,\s*"target_clock"} $report -> source]} {
    return {}
  }
  set launch  [lindex [arrivals $report] 0]
  set arrival [field $report data_arrival_time]
  set data    [expr {$arrival - [lindex [arrivals $source] 0]}]
  set latency 0.0
  if {[regexp {"target_clock_path": \[(.*?)\]\s*,\s*"data_arrival_time"} $report -> capture]} {
    set times [arrivals $capture]
    set latency [expr {[lindex $times end] - [lindex $times 0]}]
  }

  # The report's margin is the setup time, and the hold time negated
  set margin [field $report margin]
  switch $check {
    setup   {expr {$data - $latency + $margin}}
    hold    {expr {$latency - $margin - $data}}
    default {expr {$arrival - $launch}}
  }
}

proc clock_of {report name} {
  regexp "\"$name\": \"(\[^\"\]+)\"" $report -> clock
  return $clock
}

set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]

set figures {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  foreach edge {rise fall} {
    if {[get_property $port direction] eq "input"} {
      set checks {setup max target_clock hold min target_clock}
      set option -${edge}_from
    } else {
      set checks {output_max max source_clock output_min min source_clock}
      set option -${edge}_to
    }
    foreach {check delay clock_field} $checks {
      with_output_to_variable text [list report_checks $option $port -path_delay $delay -format json]
      set value [figure $check $text]
      if {$value ne ""} {
        dict set figures [list $name $check $edge [clock_of $text $clock_field]] $value
      }
    }
  }
}

set channel [open $check_dir/${side}_$corner.txt w]
dict for {key value} $figures {
  puts $channel [list $key [format %.2f $value]]
}
close $channel
puts "views: $corner [dict size $figures] arcs on the $side side"

if {$side eq "flat"} {
  exit
}

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

set channel [open $check_dir/flat_$corner.txt]
set flat [read $channel]
close $channel

set model  $figures
set worst  {}
set beyond {}
set missing {}
set compared 0
foreach key [lsort -unique [concat [dict keys $flat] [dict keys $model]]] {
  if {![dict exists $flat $key] || ![dict exists $model $key]} {
    lappend missing $key
    continue
  }
  incr compared
  set expected [dict get $flat $key]
  set found    [dict get $model $key]
  set error    [expr {$found - $expected}]
  set limit    [expr {max($tolerance_ps, abs($expected) * $tolerance_pct / 100)}]
  set check    [lindex $key 1]
  if {![dict exists $worst $check] || abs($error) > abs([lindex [dict get $worst $check] 3])} {
    dict set worst $check [list $key $expected $found $error]
  }
  if {abs($error) > $limit} {
    lappend beyond [list $key $expected $found $error]
  }
}

set format "views: %-2s  %-10s  %-14s  %-4s  %-4s  %8s  %8s  %7s"
puts [format $format $corner check port edge clock flat model error]
foreach check {setup hold output_max output_min} {
  if {![dict exists $worst $check]} {
    continue
  }
  lassign [dict get $worst $check] key expected found error
  lassign $key port check edge clock
  puts [format $format $corner $check $port $edge $clock \
    [format %.2f $expected] [format %.2f $found] [format %+.2f $error]]
}

foreach item [lrange $beyond 0 9] {
  lassign $item key expected found error
  puts "views: $corner beyond tolerance: [join $key] flat [format %.2f $expected] model [format %.2f $found]"
}
foreach key [lrange $missing 0 9] {
  puts "views: $corner on one side only: [join $key]"
}

if {[llength $beyond] || [llength $missing]} {
  puts "views: FAIL $corner, [llength $beyond] of $compared arcs beyond $tolerance_ps ps or\
    $tolerance_pct %, [llength $missing] on one side only"
} else {
  puts "views: pass $corner, $compared arcs within $tolerance_ps ps or $tolerance_pct %"
}
