# ==============================================================================
# eco1_netlist.tcl : scan netlist of the ECO, chained as the base
# ==============================================================================

source flow/settings.tcl

set base_netlist $::env(ECO_BASE_NETLIST)
set eco_netlist  $::env(ECO_SYNTH_NETLIST)
set out_netlist  $::env(ECO_SCAN_NETLIST)

# ------------------------------------------------------------------------------
# Base chains
# ------------------------------------------------------------------------------

# Each scan input of the routed base netlist is traced back through buffers
# and inverters to the flip-flop or port that feeds it. The ECO netlist gets
# the same link with the same polarity, so that the layout keeps the base
# chain as it is.
proc plain {name} {
  string map {\\ ""} [string trimleft $name "\\"]
}

proc clock_of {name} {
  get_property [get_pins "[string map {\[ \\[ \] \\]} $name]/CLK"] clocks
}

set file [open $base_netlist]
set text [read $file]
close $file

set driver {}
set scan_input {}
foreach statement [split $text ";"] {
  if {![regexp {^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$} $statement -> cell name body]} continue
  set pins {}
  foreach {-> pin net} [regexp -all -inline {\.(\w+)\(\s*(\\\S+|[^\s()]+)\s*\)} $body] {
    dict set pins $pin $net
  }
  switch -glob $cell {
    SDFH* {
      dict set driver [dict get $pins QN] [list flop [plain $name]]
      dict set scan_input [plain $name] [dict get $pins SI]
    }
    BUF* - HB* {
      dict set driver [dict get $pins Y] [list buffer [dict get $pins A]]
    }
    INV* {
      dict set driver [dict get $pins Y] [list inverter [dict get $pins A]]
    }
  }
}

# Returns the flip-flop or scan_in port behind a net and the inversions on
# the way
proc trace_link {net} {
  set inversions 0
  for {set step 0} {$step < 64} {incr step} {
    if {[regexp {^scan_in\[\d+\]$} $net]} {
      return [list port $net $inversions]
    }
    if {![dict exists $::driver $net]} {
      error "eco netlist: scan net $net of the base has no driver on the chain"
    }
    set link [dict get $::driver $net]
    switch [lindex $link 0] {
      flop     { return [list flop [lindex $link 1] $inversions] }
      inverter { incr inversions; set net [lindex $link 1] }
      buffer   { set net [lindex $link 1] }
    }
  }
  error "eco netlist: scan net $net does not end"
}

set links {}
dict for {flop net} $scan_input {
  dict set links $flop [trace_link $net]
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  dict set links "scan_out\[$chain\]" [trace_link "scan_out\[$chain\]"]
}
puts "eco netlist: [dict size $scan_input] scan flip-flops in the base chains"

# ------------------------------------------------------------------------------
# Netlist of the change
# ------------------------------------------------------------------------------

read_libraries
read_verilog $eco_netlist
link_design $design_top
read_sdc $func_sdc

set block  [ord::get_db_block]
set db     [ord::get_db]
set enable [[$block findBTerm scan_en] getNet]

proc port_net {name} {
  set port [$::block findBTerm $name]
  set net  [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $port connect $net
  }
  return $net
}

# Flip-flops become their scan twins under their own names, as in the base
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_swap $master]} continue
  set name  [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data  [[$inst findITerm D] getNet]
  set out   [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_swap $master]] $name]
  [$scan findITerm CLK] connect $clock
  [$scan findITerm D]   connect $data
  [$scan findITerm QN]  connect $out
  [$scan findITerm SE]  connect $enable
  incr swapped
}
puts "eco netlist: $swapped flip-flops swapped"

# The scan outputs lose the tie cells and port buffers of synthesis
foreach chain [lsort -integer [lmap key [dict keys $links] {
    if {[regexp {^scan_out\[(\d+)\]$} $key -> chain]} {set chain} else continue}]] {
  set net [port_net "scan_out\[$chain\]"]
  set stack [list $net]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [llength [[$pin getNet] getITerms]] == 1} {
          lappend stack [$pin getNet]
        }
      }
      odb::dbInst_destroy $inst
    }
  }
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

set inverter [$db findMaster INVx2_ASAP7_75t_L]
set inverters 0

proc source_net {link} {
  lassign $link kind name inversions
  if {$kind eq "port"} {
    set net [port_net $name]
  } else {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      error "eco netlist: base flip-flop $name is not in the ECO netlist"
    }
    set net [[$inst findITerm QN] getNet]
  }
  if {$inversions % 2} {
    set name "eco_scan_inv_[incr ::inverters]"
    set cell [odb::dbInst_create $::block $::inverter $name]
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $::block $name]
    [$cell findITerm Y] connect $net
  }
  return $net
}

dict for {sink link} $links {
  if {[string match scan_out* $sink]} {
    [$block findBTerm $sink] connect [source_net $link]
  } else {
    set inst [$block findInst $sink]
    if {$inst eq "NULL"} {
      error "eco netlist: base flip-flop $sink is not in the ECO netlist"
    }
    [$inst findITerm SI] connect [source_net $link]
  }
}

# New flip-flops follow the base flip-flop of their own module that shares
# the longest part of their name, in its chain, and take over its place as
# the source of the next link
set base_clock {}
foreach base [dict keys $scan_input] {
  dict set base_clock $base [clock_of $base]
}
proc common_length {a b} {
  set low 0
  set high [expr {min([string length $a], [string length $b])}]
  while {$low < $high} {
    set middle [expr {($low + $high + 1) / 2}]
    if {[string equal -length $middle $a $b]} {
      set low $middle
    } else {
      set high [expr {$middle - 1}]
    }
  }
  return $low
}
set added 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [plain [$inst getName]]
  if {[dict exists $scan_input $name]} continue

  set clock [clock_of $name]
  set best ""
  set best_length -1
  dict for {base base_clock_name} $base_clock {
    set length [common_length $name $base]
    if {$length > $best_length && $base_clock_name eq $clock} {
      set best $base
      set best_length $length
    }
  }
  if {$best eq ""} {
    error "eco netlist: no base flip-flop of clock $clock for $name"
  }

  # The new flip-flop takes the QN net of its neighbour, and the loads of
  # that net on the chain move behind it
  set neighbour_out [[[$block findInst $best] findITerm QN] getNet]
  set moved {}
  foreach iterm [$neighbour_out getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend moved $iterm
    }
  }
  foreach iterm [$neighbour_out getITerms] {
    if {[$iterm isInputSignal] && [string match eco_scan_inv_* [[$iterm getInst] getName]]} {
      lappend moved $iterm
    }
  }
  set ports {}
  foreach bterm [$neighbour_out getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend ports $bterm
    }
  }
  set new_out [[$inst findITerm QN] getNet]
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $new_out
  }
  foreach bterm $ports {
    $bterm disconnect
    $bterm connect $new_out
  }
  [$inst findITerm SI] connect $neighbour_out
  dict set base_clock $name $clock
  puts "eco netlist: $name joins the chain after $best"
  incr added
}

# ------------------------------------------------------------------------------
# Check and write
# ------------------------------------------------------------------------------

foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SI] getNet] eq "NULL"} {
    error "eco netlist: [$inst getName] has no scan input"
  }
}
puts "eco netlist: $added new flip-flops chained, $inverters inverters keep the base polarity"

write_verilog $out_netlist
