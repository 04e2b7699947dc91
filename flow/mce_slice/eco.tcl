# mce_slice ECO: setup and hold misses left after routing, on extracted
# parasitics, with only the changed nets routed again

set snapshot [instance_snapshot]
global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_gate_cloning
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
set released [release_changed_nets $snapshot]
global_route -end_incremental
puts "eco: $released nets to route again"

if {$released > 0} {
  detailed_route \
    -output_drc $build/7_eco_drc.rpt \
    -or_seed 42 \
    -verbose 1
}
global_connect
