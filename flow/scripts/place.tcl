# Placement stage: repair and legalization
source flow/asap7.tcl
source flow/lib/flow.tcl
source flow/$::env(LEVEL)/setup.tcl

open_stage 4_1_global
set_dont_use $kit_dont_use

# electrical repair
estimate_parasitics -placement
repair_design
detailed_placement

# setup repair at the slow corner, clocks still ideal
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
record_stage 4_place
save_stage 4_place
write_picture_boxes $build/4_place.boxes
