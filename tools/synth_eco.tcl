# ==============================================================================
# synth_eco.tcl : gatesyn synthesis that follows the base synthesis
# ==============================================================================

# Words: base or patched, the choices file, then the words of synth.tcl.
# The base run repeats the frozen synthesis and writes its choices; the
# patched run builds the operators as those choices tell (synthesize -like),
# so that the modules around a small change come out as in the base.
lassign $argv mode choices
set argv [lrange $argv 2 end]

switch -- $mode {
  base    {}
  patched {
    rename synthesize synthesize_anew
    proc synthesize {args} {
      synthesize_anew {*}$args -like $::choices
    }
  }
  default { error "synth_eco: no mode $mode" }
}

source [file join [file dirname [info script]] synth.tcl]

# The patched run's own choices show which operators it built anew
if {$mode eq "base"} {
  report_choices > $choices
} else {
  report_choices > $out_dir/choices.txt
}
