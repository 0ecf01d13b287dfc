# ==============================================================================
# hold_buffers.tcl : hold buffers of a layout by what they drive
# ==============================================================================
#
# Counts the cells that hold repair added (named hold...) in the routed
# design, or in the stage that CHECK_DESIGN names, and sorts each by the pins
# that its output reaches: scan inputs alone, SRAM write data, other SRAM
# inputs, functional data inputs, other cells, or a further hold buffer of a
# string. Prints one line per class and the total.

source flow/settings.tcl

set design [expr {[info exists ::env(CHECK_DESIGN)] ? $::env(CHECK_DESIGN) : "final"}]
load_checkpoint $design
set block [ord::get_db_block]

set classes {scan_inputs sram_write_data sram_other_inputs data_inputs other_cells string}
foreach class $classes {
  set count($class) 0
}
set total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr total
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$output eq "" || $output eq "NULL"} {
    error "hold buffer [$inst getName] drives no net"
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    set load   [$iterm getInst]
    set master [[$load getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {[string match hold* [$load getName]]} {
      lappend loads string
    } elseif {$master eq $ram_master && [string match wd_in* $pin]} {
      lappend loads sram_write_data
    } elseif {$master eq $ram_master} {
      lappend loads sram_other_inputs
    } elseif {$pin eq "SI"} {
      lappend loads scan_inputs
    } elseif {$pin eq "D"} {
      lappend loads data_inputs
    } else {
      lappend loads other_cells
    }
  }
  if {[llength [$output getBTerms]]} {
    lappend loads other_cells
  }
  if {[llength $loads] == 0} {
    error "hold buffer [$inst getName] has no load"
  }
  # A buffer of a string counts there; else the first class in the order
  # above that it reaches, scan inputs only where it reaches nothing else
  set loads [lsort -unique $loads]
  if {"string" in $loads} {
    set class string
  } elseif {$loads eq "scan_inputs"} {
    set class scan_inputs
  } else {
    foreach class [lrange $classes 1 end-1] {
      if {$class in $loads} break
    }
  }
  incr count($class)
}
foreach class $classes {
  puts [format "hold: %-18s %5d" $class $count($class)]
}
puts [format "hold: %-18s %5d" total $total]
