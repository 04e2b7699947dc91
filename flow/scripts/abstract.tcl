# Slice views for the top: the abstract LEF (VIEW=lef) or the Liberty of one
# corner (VIEW=slow, fast or typical). Each corner gets a session of its own,
# because with several corners loaded every view takes the slow corner's
# clock-to-output.
source flow/asap7.tcl
source flow/lib/flow.tcl
source flow/$::env(LEVEL)/setup.tcl

set view $::env(VIEW)
set views $build/views
file mkdir $views
set_thread_count $num_cores
read_db $build/$::env(STAGE).odb

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  exit
}

# The clock port's driver would be counted into every arc of the model, so
# the constraints are read without it.
read_corner_libs $view
set view_sdc 1
read_sdc $flow_sdc
source $kit_rc_file
estimate_parasitics -placement
write_timing_model -library_name ${design}_$view -cell_name $design $views/${design}_$view.lib
