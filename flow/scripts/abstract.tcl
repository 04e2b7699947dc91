# Slice views for the top: the abstract LEF (VIEW=lef) or one corner's Liberty
source flow/asap7.tcl
source flow/lib/flow.tcl
source flow/$::env(LEVEL)/setup.tcl

set view $::env(VIEW)
set stage $::env(STAGE)
set views $build/views
file mkdir $views
set_thread_count $num_cores
read_db $build/$stage.odb

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  exit
}

# One corner a session: with several loaded, every view took the slow
# corner's clock-to-output. The constraints are read without the clock port's
# driver, which the model would count into every arc.
read_corner_libs $view
set view_sdc 1
if {$stage eq "final"} {
  set ::clock_tree_built 1
  read_sdc $flow_sdc
  read_spef $build/final_$view.spef
} else {
  set ::clock_tree_built [expr {$stage ni {4_1_global 4_place}}]
  read_sdc $flow_sdc
  source $kit_rc_file
  estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$view -cell_name $design $views/${design}_$view.lib
