# ==============================================================================
# views.tcl : portrait abstract, timing and constraint views
# ==============================================================================

source flow/portrait/settings.tcl

# Every view file and library carries the derivative's name, so that its views
# and those of release 1.3 cannot be mixed unnoticed
set view_name [expr {[info exists ::env(VIEWS_NAME)] ? $::env(VIEWS_NAME) : "${design_top}_portrait"}]
set clock_tree_built 1

set corner    $::env(VIEWS_CORNER)
set mode      [expr {[info exists ::env(VIEWS_MODE)] ? $::env(VIEWS_MODE) : "views"}]
set grade     $::env(VIEWS_GRADE)
set views_dir $::env(VIEWS_DIR)
set final     $build_dir/final/final
file mkdir $views_dir

# The writers' first line is a comment that names the program that wrote
# the file. It is replaced by one that says how the view was made.
proc stamp {file origin} {
  set channel [open $file]
  set lines [split [read -nonewline $channel] "\n"]
  close $channel

  if {[regexp {^(/\*|#)} [lindex $lines 0]]} {
    set lines [lreplace $lines 0 0 $origin]
  } else {
    set lines [linsert $lines 0 $origin]
  }

  set channel [open $file w]
  puts $channel [join $lines "\n"]
  close $channel
}

# ------------------------------------------------------------------------------
# Design at one corner
# ------------------------------------------------------------------------------

# Each corner has a session of its own. With both corners loaded, the fast
# model took the slow corner's minimum period and some of its setup arcs.
define_corners $corner
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib [dict get [list ss $slow_libs ff $fast_libs] $corner] {
  read_liberty -corner $corner $lib
}

read_db   $final.odb
read_spef $final.spef
read_sdc  constraints/$mode.sdc

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The constraints as this session holds them, for a timer that has neither the
# flow nor the sign-off script. Port delays count from the clock arrival at
# the register that sat nearest the mean arrival at this corner, so each
# corner gets a file of its own. The writer's comment lines are replaced.
set constraints $views_dir/${view_name}_${mode}_${grade}_$corner.sdc
write_sdc -digits 6 $constraints

set channel [open $constraints]
set lines [split [read -nonewline $channel] "\n"]
close $channel

set first [lsearch -not -regexp $lines {^\s*(#|$)}]
set channel [open $constraints w]
puts $channel "# [file tail $constraints] : made by make views from the routed layout\
  and constraints/$mode.sdc at $corner, grade $grade (clk $::env(CORE_PERIOD) ps)"
puts $channel "# Port delays count from the clock arrival at each -reference_pin,\
  the register nearest the mean arrival at $corner"
puts $channel [join [lrange $lines $first end] "\n"]
close $channel

# The functional and shift constraints need no models
if {$mode ne "views"} {
  exit
}

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

set liberty $views_dir/${view_name}_$corner.lib
write_timing_model -corner $corner -library_name ${view_name}_$corner $liberty
stamp $liberty "/* [file tail $liberty] : made by make views from the routed layout\
  and constraints/views.sdc at $corner */"

# The model's area is the sum of its cells, so it is set to the die's, which
# the top level's placement and area reports need
set die       [[ord::get_db_block] getDieArea]
set dbu       [[ord::get_db_tech] getDbUnitsPerMicron]
set die_area  [format %.3f [expr {double([$die dx]) * [$die dy] / ($dbu * $dbu)}]]
set channel   [open $liberty]
set text      [read $channel]
close $channel
if {[regsub -all {(\n\s*area : )[0-9.]+;} $text "\\1$die_area;" text] != 1} {
  error "views: the model of $corner has no single area line"
}
set channel [open $liberty w]
puts -nonewline $channel $text
close $channel

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# The abstract is the same at every corner and is written once
if {$corner ne "ss"} {
  exit
}

# Every layer that the layout uses is blocked over the whole die, except M9.
# The M9 straps are the supply pins and M9 holds nothing else, so its
# obstruction is left out, or the top level's straps over the pins would
# count as shorts.
set abstract $views_dir/$view_name.lef
write_abstract_lef -bloat_occupied_layers $abstract

set channel [open $abstract]
set lines [split [read -nonewline $channel] "\n"]
close $channel

set kept {}
set obstruction 0
set skipping 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set obstruction 1
  } elseif {$obstruction && [regexp {^\s*END\s*$} $line]} {
    set obstruction 0
    set skipping 0
  } elseif {$obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set skipping [expr {$layer eq "M9"}]
  }
  if {!$skipping} {
    lappend kept $line
  }
}

set channel [open $abstract w]
puts $channel [join $kept "\n"]
close $channel
stamp $abstract "# [file tail $abstract] : made by make views from the routed layout"
