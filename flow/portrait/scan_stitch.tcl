# ==============================================================================
# scan_stitch.tcl : portrait scan chains by location, scan_en tree
# ==============================================================================

source flow/portrait/settings.tcl
load_checkpoint place

set block [ord::get_db_block]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ------------------------------------------------------------------------------
# Flip-flops by clock
# ------------------------------------------------------------------------------

set flops {core {} apb {}}
foreach {domain clock} {core clk apb pclk} {
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    if {[string match SDFH* [get_property $cell ref_name]]} {
      dict lappend flops $domain [get_full_name $cell]
    }
  }
}

set scan_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_count
  }
}
set sorted [expr {[llength [dict get $flops core]] + [llength [dict get $flops apb]]}]
if {$sorted != $scan_count} {
  error "scan: $scan_count scan flip-flops, but $sorted of them belong to clk or pclk"
}

# ------------------------------------------------------------------------------
# Units of the chains
# ------------------------------------------------------------------------------

# A synchronizer's first stage is followed at once by its own second stage,
# so that it still drives nothing but that stage and never ends a chain.
# Register names end in a cell kind after a dollar sign, which may differ
# between the two stages.
proc chain_units {names} {
  set bases {}
  foreach name $names {
    dict set bases [lindex [split $name $] 0] $name
  }
  set partners {}
  foreach name $names {
    if {[string match $::sync_first_stage $name]} {
      set base [string map {stage1 stage2} [lindex [split $name $] 0]]
      if {![dict exists $bases $base]} {
        error "scan: synchronizer stage $name has no second stage in its clock domain"
      }
      dict set partners $name [dict get $bases $base]
    }
  }
  set seconds [dict values $partners]
  set units {}
  foreach name $names {
    if {$name in $seconds} continue
    if {[dict exists $partners $name]} {
      set unit [list $name [dict get $partners $name]]
    } else {
      set unit [list $name]
    }
    lappend units [list {*}[center [$::block findInst $name]] $unit]
  }
  return $units
}

# East along the south half of a stripe and back west along the north half,
# so that both ends of a chain lie at the west edge beside the scan pins
proc snake {units} {
  set units [lsort -integer -index 1 $units]
  set half  [expr {[llength $units] / 2}]
  set out   [lsort -integer -index 0 [lrange $units 0 [expr {$half - 1}]]]
  set back  [lsort -integer -decreasing -index 0 [lrange $units $half end]]
  set order {}
  foreach unit [concat $out $back] {
    lappend order {*}[lindex $unit 2]
  }
  return $order
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# The core flip-flops are cut into stripes of equal length from south to
# north, and each stripe goes to the chain whose pins lie in the same order.
set core_units  [lsort -integer -index 1 [chain_units [dict get $flops core]]]
set core_chains [expr {$scan_chains - 1}]
set core_total  [llength [dict get $flops core]]

set stripes {}
set stripe  {}
set filled  0
foreach unit $core_units {
  lappend stripe $unit
  incr filled [llength [lindex $unit 2]]
  if {$filled >= $core_total * ([llength $stripes] + 1) / $core_chains} {
    lappend stripes [snake $stripe]
    set stripe {}
  }
}
if {[llength $stripes] != $core_chains} {
  error "scan: [llength $stripes] stripes for $core_chains chains"
}

set core_pins {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {$chain == $scan_apb_chain} continue
  set pin [$block findBTerm "scan_in\[$chain\]"]
  lappend core_pins [list [[$pin getBBox] yMin] $chain]
}
set core_pins [lsort -integer -index 0 $core_pins]

set chains {}
foreach pin $core_pins order $stripes {
  dict set chains [lindex $pin 1] $order
}
dict set chains $scan_apb_chain [snake [chain_units [dict get $flops apb]]]

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

proc port_net {name} {
  set port [$::block findBTerm $name]
  set net  [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $port connect $net
  }
  return $net
}

# The RTL ties scan_out low: the tie and its buffers go once nothing reads them
proc drop_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
        drop_driver $input
      }
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

set chain_lengths {}
dict for {chain order} $chains {
  set previous [port_net "scan_in\[$chain\]"]
  foreach name $order {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tied ne "NULL"} {
    drop_driver $tied
  }
  lappend chain_lengths [llength $order]
}
puts "scan: [dict size $chains] chains of [join $chain_lengths {, }] flip-flops"

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------

# Loads are grouped by place, a buffer for each group, level by level, until
# the port drives a single buffer.
proc buffer_level {net level} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      lappend loads [list {*}[center $inst] [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }

  set groups     [expr {int(ceil(double([llength $loads]) / $::scan_enable_fanout))}]
  set stripes    [expr {int(ceil(sqrt($groups)))}]
  set per_stripe [expr {int(ceil(double([llength $loads]) / $stripes))}]
  set loads      [lsort -integer -index 0 $loads]
  set dbu        [[ord::get_db_tech] getDbUnitsPerMicron]
  set index 0
  for {set first 0} {$first < [llength $loads]} {incr first $per_stripe} {
    set stripe [lsort -integer -index 1 [lrange $loads $first [expr {$first + $per_stripe - 1}]]]
    for {set start 0} {$start < [llength $stripe]} {incr start $::scan_enable_fanout} {
      set group [lrange $stripe $start [expr {$start + $::scan_enable_fanout - 1}]]
      set x 0
      set y 0
      set pins {}
      foreach load $group {
        incr x [lindex $load 0]
        incr y [lindex $load 1]
        lappend pins [get_pins [lindex $load 2]]
      }
      set location [list [expr {double($x) / [llength $group] / $dbu}] [expr {double($y) / [llength $group] / $dbu}]]
      set name scan_enable_${level}_$index
      insert_buffer -buffer_cell $::scan_enable_buffer -load_pins $pins -location $location \
        -buffer_name $name -net_name $name
      incr index
    }
  }
  return $index
}

set enable [get_nets scan_en]
unset_dont_touch $enable
set enable_net [$block findNet scan_en]
set level 0
while {[llength [$enable_net getITerms]] > 1} {
  set added [buffer_level $enable_net $level]
  puts "scan: scan_en level $level, $added buffers"
  incr level
}

foreach net [$block getNets] {
  if {[string match scan_enable_* [$net getName]]} {
    set_dont_touch [get_nets [$net getName]]
  }
}
set_dont_touch $enable

save_checkpoint scan_stitch
