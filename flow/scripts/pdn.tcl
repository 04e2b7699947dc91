# Power grid stage
source flow/asap7.tcl
source flow/lib/flow.tcl
source flow/$::env(LEVEL)/setup.tcl

open_stage 2_floorplan
source flow/$::env(LEVEL)/grid.tcl
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
save_stage 3_pdn
