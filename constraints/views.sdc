# ==============================================================================
# views.sdc : functional constraints for the macro's timing views
# ==============================================================================

# The functional constraints are read without their set_driving_cell lines.
# The model writer would count the clock port's driver into every arc, and
# the top level times its own driver of that port on top of it.
set views_file  [open [file join [file dirname [info script]] func.sdc]]
set views_lines [split [read $views_file] "\n"]
close $views_file

eval [join [lsearch -all -inline -not -regexp $views_lines {^\s*set_driving_cell\s}] "\n"]
