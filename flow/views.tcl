source flow/setup.tcl
set corner $::env(FLOW_VIEW_CORNER)
load_corners $corner
read_db $layout/6_final.odb

# CONSTRAINTS
# The model would count the ports' driving cell into every arc, and that cell is of the slow library, so
# the view is timed from a copy of the constraints without it.
set views $::env(FLOW_VIEWS)
file mkdir $views
set handle [open $::env(FLOW_SDC)]
set lines [split [read $handle] "\n"]
close $handle
set sdc $views/$top.$corner.model.sdc
set handle [open $sdc w]
foreach line $lines {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $handle $line
  }
}
close $handle
set clock_tree_built 1
read_sdc $sdc
source $::env(FLOW_PLATFORM)/setRC.tcl
read_spef $layout/6_final.spef

# TIMING MODEL
write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib
puts "flow: $corner timing model of $top in $views/${top}_$corner.lib"
