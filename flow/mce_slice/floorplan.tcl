# mce_slice floorplan: macros by the data flow, pins on the spine edge

# Every macro has its pins on its west edge in R0 and on its east edge in MY,
# and each pin edge faces the logic that reads the macro. Positions are core
# coordinates of the lower left corner. Placement moves a macro up by as much
# as one M4 pitch to put its pins on tracks, so the north row starts 0.1 um
# lower than the core allows.
set core_top [expr {[lindex $core_area 3] - [lindex $core_area 1] - 0.1}]
set wide 16.72

# path buffers facing each other across the bridge logic
set path1_x [expr {$wide + $bridge_width}]
place_block [find_instance *u_path0.u_macro] 0 0 MY
place_block [find_instance *u_path1.u_macro] $path1_x 0 R0

# direction bank back to back with path buffer 1, its pins toward the spine
place_block [find_instance *u_dir.u_macro] [expr {$path1_x + $wide + 1.08}] 0 MY

# Inverse-normal coefficients, bridge weights and Sobol state along the north
# edge: the coefficients in the corner facing the inverse-normal logic, the
# weights facing it from the east above the bridge logic, and the state
# facing the Sobol logic, which sits by the crossbar requester
set north_y [expr {$core_top - 42.0}]
set weight_x [expr {$wide + $icdf_width}]
place_block [find_instance *u_coef.u_macro] 0 $north_y MY
place_block [find_instance *u_weight.u_macro] $weight_x [expr {$core_top - 21.6}] R0
place_block [find_instance *u_state.u_macro] [expr {$weight_x + $wide + 1.08}] $north_y MY

# pins on the spine edge
place_edge_pins $pin_edge $pin_span $pin_groups $pin_layers $pin_slot $pin_group_gap $pin_length
