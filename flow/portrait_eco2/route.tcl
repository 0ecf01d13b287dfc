# ==============================================================================
# route.tcl : portrait ECO connections and routing of changed nets
# ==============================================================================

# A scratch session from part A's routed DEF (ECO_START_DEF). Every net that
# the plan leaves alone is held as special wiring, so that the router can
# neither rip it up nor move it, and only the nets of the plan are routed.
# The splice step then puts their wiring into a copy of part A's DEF.
source flow/portrait/settings.tcl
source flow/portrait_eco2/plan.tcl

set eco_dir $build_dir/eco
file mkdir $eco_dir

read_libraries
read_def $::env(ECO_START_DEF)
set block [ord::get_db_block]

proc find_pin {path} {
  set cut  [string last / $path]
  set inst [$::block findInst [string range $path 0 [expr {$cut - 1}]]]
  if {$inst eq "NULL"} {
    error "eco: no instance for $path"
  }
  set iterm [$inst findITerm [string range $path [expr {$cut + 1}] end]]
  if {$iterm eq "NULL"} {
    error "eco: no pin $path"
  }
  return $iterm
}

proc net_named {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    if {![string match eco2_* $name]} {
      error "eco: the plan's net $name is not in the database"
    }
    set net [odb::dbNet_create $::block $name]
    puts "eco: new net $name"
  }
  return $net
}

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

set changed {}
foreach {pin name} $eco_inputs {
  set iterm [find_pin $pin]
  set island [lindex [split $pin _] 1]
  set before [$iterm getNet]
  if {$before eq "NULL" || [$before getName] ne "spare_${island}_low"} {
    error "eco: $pin is not on the tie net of island $island"
  }
  dict set changed [$before getName] 1
  $iterm disconnect
  set net [net_named $name]
  $iterm connect $net
  dict set changed $name 1
}

foreach {pin name} $eco_outputs {
  set iterm [find_pin $pin]
  if {[$iterm getNet] ne "NULL"} {
    error "eco: the output $pin already drives [[$iterm getNet] getName]"
  }
  $iterm connect [net_named $name]
  dict set changed $name 1
}

foreach {pin before after} $eco_cuts {
  set iterm [find_pin $pin]
  if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $before} {
    error "eco: $pin is not on $before"
  }
  $iterm disconnect
  $iterm connect [net_named $after]
  dict set changed $before 1
  dict set changed $after 1
}

if {[lsort [dict keys $changed]] ne [lsort $eco_rerouted]} {
  error "eco: the changed nets [lsort [dict keys $changed]] are not the plan's [lsort $eco_rerouted]"
}
puts "eco: [dict size $changed] nets change, as the plan gives"

# Every spare of the plan drives a net that has loads
foreach {spare role} $eco_spares {
  foreach iterm [[$block findInst $spare] getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
      error "eco: $spare ($role) drives nothing"
    }
  }
}

# ------------------------------------------------------------------------------
# Held wiring
# ------------------------------------------------------------------------------

foreach name [dict keys $changed] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set shape [odb::dbShape]
set held  0
set boxes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  set shapes  [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr boxes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco: $held nets held as special wiring, $boxes shapes"

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set_routing_layers -signal $routing_layers
global_route -verbose
detailed_route -output_drc $eco_dir/drc.rpt -verbose 1
if {[file size $eco_dir/drc.rpt] > 0} {
  error "the router left violations, see $eco_dir/drc.rpt"
}

set routed 0
foreach name [dict keys $changed] {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    error "eco: $name has no wiring after routing"
  }
  incr routed
}
puts "eco: $routed nets routed"

write_def $eco_dir/routed.def
set channel [open $eco_dir/nets.txt w]
puts $channel [join [lsort [dict keys $changed]] "\n"]
close $channel
