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

# Sobol state, inverse-normal coefficients and bridge weights along the north
# edge, each with its unit's logic on its pin side
set coef_x [expr {8.36 + $sobol_width}]
place_block [find_instance *u_state.u_macro] 0 [expr {$core_top - 42.0}] MY
place_block [find_instance *u_coef.u_macro] $coef_x [expr {$core_top - 42.0}] MY
place_block [find_instance *u_weight.u_macro] [expr {$coef_x + $wide + $icdf_width}] [expr {$core_top - 21.6}] R0

# pins on the spine edge
place_edge_pins $pin_edge $pin_span $pin_groups $pin_layers $pin_slot $pin_group_gap $pin_length
