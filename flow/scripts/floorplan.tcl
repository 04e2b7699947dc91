# Floorplan stage
source flow/asap7.tcl
source flow/lib/flow.tcl
source flow/lib/scan.tcl
source flow/$::env(LEVEL)/setup.tcl
set_thread_count $num_cores

# netlist
read_layout_views
read_corner_libs slow
read_verilog $build/1_synth.v
link_design $design
read_sdc $flow_sdc
source $kit_rc_file

# outline and rows
initialize_floorplan -site $place_site -die_area $die_area -core_area $core_area
source $kit_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# macros, keep-outs and pins of the level
source flow/$::env(LEVEL)/floorplan.tcl

# taps, with rows cut around every macro
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# One tie cell per load, so no constant net crosses the core.
repair_tie_fanout -separation 5 [get_lib_pins */[lindex $tie_low 0]/[lindex $tie_low 1]]
repair_tie_fanout -separation 5 [get_lib_pins */[lindex $tie_high 0]/[lindex $tie_high 1]]

# scan flops in place of plain ones
swap_scan_flops

save_stage 2_floorplan
