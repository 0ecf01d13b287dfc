# ==============================================================================
# manifest_part_a.tcl : checksums of part A's build inputs and databases
# ==============================================================================

# tclsh tests/frozen/manifest_part_a.tcl COMMIT BUILD_FOLDER placed|routed > MANIFEST
# The placed manifest holds every file of the commit that the portrait's
# layout reads up to its routed database, with the placed DEF and netlist;
# the routed one holds the routed DEF and GDS. BUILD_FOLDER holds that
# commit's own build.
lassign $argv commit build kind

set inputs {
  ^rtl/ ^eco/rtl\.patch$ ^eco/verification\.patch$ ^constraints/ ^flow/[a-z_0-9]+\.tcl$ ^flow/gds\.py$
  ^flow/portrait/ ^tools/synth\.tcl$ ^tools/layout_hooks\.tcl$ ^design\.json$
}

proc checksum {args} {
  lindex [exec {*}$args | sha256sum] 0
}

puts "# made by tests/frozen/manifest_part_a.tcl from commit $commit and its build ($kind)"
switch $kind {
  placed {
    foreach file [split [exec git ls-tree -r --name-only $commit] "\n"] {
      foreach pattern $inputs {
        if {[regexp $pattern $file]} {
          puts "[checksum git show $commit:$file]  $file"
          break
        }
      }
    }
    foreach file {place_repair.def place_repair.v} {
      puts "[checksum cat $build/fuzhou_mmse_portrait/place_repair/$file]  build/fuzhou_mmse_portrait/place_repair/$file"
    }
  }
  routed {
    foreach file {final.def final.gds} {
      puts "[checksum cat $build/fuzhou_mmse_portrait/final/$file]  build/fuzhou_mmse_portrait/final/$file"
    }
  }
  default {
    error "manifest: kind $kind is neither placed nor routed"
  }
}
