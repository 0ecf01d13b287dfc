# ==============================================================================
# slow_stage.tcl : deliberate test bug, weakest cells on stage E8
# ==============================================================================

source flow/settings.tcl

set checkpoint $::env(FAULT_CHECKPOINT)
load_checkpoint $checkpoint
if {$checkpoint eq "final"} {
  set_propagated_clock [all_clocks]
  read_spef $build_dir/final/final.spef
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Worst path of the Newton product stage
# ------------------------------------------------------------------------------

set starts [get_cells {*u_reciprocal.mantissa_q* *u_reciprocal.seed_q*}]
set ends   [get_cells {*u_reciprocal.correction_q* *u_reciprocal.newton_seed_q*}]
set worst  [lindex [find_timing_paths -from $starts -to $ends -path_delay max] 0]
if {$worst eq ""} {
  error "fault: no path in stage E8"
}

# Gates from the end register back to the launching one, which leaves the
# clock path out
set pins [[$worst path] pins]
if {[get_full_name [lindex $pins 0]] ne [get_full_name [$worst pin]]} {
  set pins [lreverse $pins]
}
set gates {}
foreach pin [lrange $pins 1 end] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isSequential]} break
  if {$inst ni $gates} {
    lappend gates $inst
  }
}

# ------------------------------------------------------------------------------
# Weakest RVT cell of each family
# ------------------------------------------------------------------------------

proc drive {text} {
  set text [string map {f {}} $text]
  if {[string index $text 0] eq "p"} {
    set text 0$text
  }
  string map {p .} $text
}

proc weakest {master} {
  if {![regexp {^(.+?)x([0-9p]+f?)_ASAP7_75t_(R|L|SL)$} [$master getName] -> family]} {
    return $master
  }
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set chosen $master
  set least  1e9
  foreach library [$::db getLibs] {
    foreach other [$library getMasters] {
      if {![regexp "^${family}x(\[0-9p\]+f?)_ASAP7_75t_R\$" [$other getName] -> strength]} continue
      if {[lsort [lmap mterm [$other getMTerms] {$mterm getName}]] ne $pins} continue
      set value [drive $strength]
      if {$value < $least} {
        set least  $value
        set chosen $other
      }
    }
  }
  return $chosen
}

# Gates are swapped one at a time until the stage misses the clock by 50 ps
set slack [sta::time_sta_ui [$worst slack]]
foreach inst $gates {
  set master [$inst getMaster]
  set target [weakest $master]
  if {$target eq $master} continue
  $inst swapMaster $target
  set slack [sta::time_sta_ui [[lindex [find_timing_paths -from $starts -to $ends -path_delay max] 0] slack]]
  puts [format "fault: %s %s to %s, stage slack %.1f ps" [$inst getName] [$master getName] [$target getName] $slack]
  if {$slack < -50} break
}
if {$slack >= -50} {
  error "fault: stage E8 still within 50 ps of the clock"
}

save_checkpoint $checkpoint
