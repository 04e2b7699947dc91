# Global routing stage, with repair on the routed estimates
source flow/asap7.tcl
source flow/lib/flow.tcl
source flow/$::env(LEVEL)/setup.tcl

set ::clock_tree_built 1
open_stage 5_cts {slow fast}
set_dont_use $kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# The functional constraints hold the test inputs constant, which leaves their
# nets out of electrical repair. Scan enable gets its buffer tree here, on
# placement estimates: on global routes, repair stalled on its 7,662 loads.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
detailed_placement
set_case_analysis 0 [get_ports {scan_en test_mode}]

pin_access
global_route -congestion_iterations 100 -congestion_report_file $build/6_1_grt_congestion.rpt -verbose

# electrical and timing repair on the global routes, with the port budgets'
# reference chosen on them
estimate_parasitics -global_routing
read_sdc $::flow_sdc
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/6_1_grt_congestion_repair.rpt

estimate_parasitics -global_routing
# Gate cloning copies clock gates and tree buffers and leaves the copies'
# clock inputs undriven, so it is left out once the tree stands.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/6_1_grt_congestion_timing.rpt
global_connect

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
record_stage 6_1_grt
save_stage 6_1_grt
