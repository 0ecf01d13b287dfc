# ==============================================================================
# place_repair.tcl : portrait port buffers and repair, as in the base
# ==============================================================================

# The stage reads nothing of the outline, so the base's script runs on the
# derivative's build folder, starting from the spare stage's database. The
# spare flip-flops have their clocks tied low and are the only unclocked
# registers that the constraint check may report.
proc check_gaps {report} {
  set channel [open $report]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  if {[llength $lines] == 0 || [lindex $lines 0] eq ""} {
    return
  }
  set spare_flops 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_*_flop [$inst getName]]} {
      incr spare_flops
    }
  }
  set header "Warning: There are $spare_flops unclocked register/latch pins."
  set pins [lrange $lines 1 end]
  if {[lindex $lines 0] ne $header || [llength $pins] != $spare_flops ||
      [llength [lsearch -all -regexp $pins {^  spare_[0-9]+_flop/CLK$}]] != $spare_flops} {
    error "constraints leave gaps, see $report"
  }
  puts "place_repair: the $spare_flops spare flip-flops are the only unclocked registers"
}

set channel [open flow/place_repair.tcl]
set script  [read $channel]
close $channel
set edits 0
incr edits [regsub -all {load_checkpoint scan_stitch\n} $script "load_checkpoint spares\n" script]
incr edits [regsub -all {if \{\[file size \$report_dir/check_setup.txt\] > 0\} \{\n  error "constraints leave gaps, see \$report_dir/check_setup.txt"\n\}} \
  $script {check_gaps $report_dir/check_setup.txt} script]
if {$edits != 2} {
  error "place_repair: the base script no longer has its start and its constraint check once each"
}
eval $script
