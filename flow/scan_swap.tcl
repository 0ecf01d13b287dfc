# ==============================================================================
# scan_swap.tcl : flip-flops replaced by their scan twins
# ==============================================================================

source flow/settings.tcl
load_checkpoint pdn

set block  [ord::get_db_block]
set db     [ord::get_db]
set enable [[$block findBTerm scan_en] getNet]
set vdd    [$block findNet VDD]
set vss    [$block findNet VSS]

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# The scan twin has more pins than the flip-flop, so the master can't be
# swapped in place: each flip-flop is rebuilt under its own name instead.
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
  [$scan findITerm VDD] connect $vdd
  [$scan findITerm VSS] connect $vss
  incr swapped
}
puts "scan: $swapped flip-flops swapped"

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

# Every edge-triggered register must now be a scan twin, or a chain breaks
foreach cell [all_registers -edge_triggered -cells] {
  set master [get_property $cell ref_name]
  if {![string match SDFH* $master] && $master ne $ram_master} {
    error "register [get_full_name $cell] ($master) has no scan twin"
  }
}

save_checkpoint scan_swap
