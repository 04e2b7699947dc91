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

# buffer_ports skips inputs under case analysis, so test_mode gets its port
# buffer here, after the synthesis buffers have gone.
insert_buffer -net test_mode -buffer_cell BUFx4_ASAP7_75t_L -buffer_name test_mode_port_buffer

# the level's placement fences, if it has any
set fences flow/$::env(LEVEL)/fences.tcl
if {[file exists $fences]} {
  source $fences
}

# The buffers that timing-driven placement keeps join no group and land
# outside every fence, so a fenced level keeps none of them.
set keep_resize {}
if {[file exists $fences]} {
  set keep_resize {-keep_resize_below_overflow 0}
}
global_placement -timing_driven -density $place_density {*}$keep_resize

# Fences guide global placement only: clock and repair buffers join no group.
if {[llength [info procs release_fences]]} {
  release_fences
}

# chains in the order that placement gives
stitch_scan_chains $scan_enable_port $scan_plan $scan_band

# supplies of the cells that placement and stitching added
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
save_stage 4_1_global
