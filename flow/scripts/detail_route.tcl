# Detailed routing stage
source flow/asap7.tcl
source flow/lib/flow.tcl
source flow/$::env(LEVEL)/setup.tcl

set ::clock_tree_built 1
open_stage 6_1_grt {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# The guides of the last stage are rebuilt, since a database keeps no guides.
global_route -congestion_iterations 100 -congestion_report_file $build/6_2_congestion.rpt

detailed_route \
  -output_drc $build/6_2_route_drc.rpt \
  -droute_end_iter 64 \
  -or_seed 42 \
  -verbose 1
save_stage 6_2_route
