# Global placement stage
source flow/asap7.tcl
source flow/lib/flow.tcl
source flow/lib/scan.tcl
source flow/$::env(LEVEL)/setup.tcl

open_stage 3_pdn
set_dont_use $kit_dont_use

# Synthesis buffers go, so that placement sees the logic alone.
remove_buffers
buffer_ports

global_placement -timing_driven -density $place_density

# chains in the order that placement gives
stitch_scan_chains $scan_enable_port $scan_plan $scan_band

# supplies of the cells that placement and stitching added
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
save_stage 4_1_global
