# Clock tree stage: the level's tree, then setup and hold repair on propagated clocks
source flow/asap7.tcl
source flow/lib/flow.tcl
source flow/$::env(LEVEL)/setup.tcl

open_stage 4_place {slow fast}
set_dont_use $kit_dont_use

source flow/$::env(LEVEL)/clock.tcl
set_propagated_clock [all_clocks]
detailed_placement

# Port budgets count from the mean clock arrival, which the tree has just
# set, so the constraints are read again, on the placement's parasitics.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $flow_sdc
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Gate cloning copies clock gates and tree buffers and leaves the copies'
# clock inputs undriven, so it is left out once the tree stands.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
record_stage 5_cts
save_stage 5_cts
