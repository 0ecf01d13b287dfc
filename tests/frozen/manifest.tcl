# ==============================================================================
# manifest.tcl : checksums of a release's build inputs and placed database
# ==============================================================================

# tclsh tests/frozen/manifest.tcl COMMIT BUILD_FOLDER > MANIFEST
# Every file of the commit counts, except the documents, the run records, the
# Makefile and the CI entry. BUILD_FOLDER holds that commit's own build.
lassign $argv commit build

set excluded {^README\.md$ ^Makefile$ ^\.ci/ ^doc/ ^runs/ ^tools/README\.rst$ ^signoff/pending$}

proc checksum {args} {
  lindex [exec {*}$args | sha256sum] 0
}

puts "# made by tests/frozen/manifest.tcl from commit $commit and its placed database"
foreach file [split [exec git ls-tree -r --name-only $commit] "\n"] {
  set skip 0
  foreach pattern $excluded {
    if {[regexp $pattern $file]} {
      set skip 1
    }
  }
  if {!$skip} {
    puts "[checksum git show $commit:$file]  $file"
  }
}

foreach file {place_repair.def place_repair.v} {
  puts "[checksum cat $build/fuzhou_mmse/place_repair/$file]  build/fuzhou_mmse/place_repair/$file"
}
