# ECO stage's detailed routing on the edited database
source flow/asap7.tcl
source flow/lib/flow.tcl
source flow/$::env(LEVEL)/setup.tcl

set_thread_count $num_cores
read_db $build/7_eco_edited.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

set channel [open $build/7_eco_released.txt]
set released {}
foreach name [split [string trim [read $channel]] \n] {
  dict set released $name 1
}
close $channel

# The router reads the tree's double-spacing rule as violations against the
# driving cells' own pins on M1, also on clock wires that it has not touched,
# and routes those again with their neighbours. The nets that keep their
# wires lose the rule while the router runs and get it back afterwards.
set rules {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && ![dict exists $released [$net getName]]} {
    dict set rules [$net getName] [$net getNonDefaultRule]
    $net setNonDefaultRule NULL
  }
}

set start [clock seconds]
detailed_route \
  -output_drc $build/7_eco_drc.rpt \
  -droute_end_iter 64 \
  -or_seed 42 \
  -verbose 1
puts "eco: detailed routing took [expr {[clock seconds] - $start}] s"

dict for {name rule} $rules {
  [[ord::get_db_block] findNet $name] setNonDefaultRule $rule
}
global_connect
save_stage 7_eco

# Timing views are read only now, to keep them out of the router's memory.
set ::clock_tree_built 1
read_corner_libs {slow fast}
source $kit_rc_file

# Extraction after the database is saved, and its SPEF read back, since
# extract_parasitics alone does not annotate the timer.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/7_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/7_eco.spef
}
read_sdc $::flow_sdc

# after figures
foreach corner {slow fast} {
  puts [format "eco: after, %s corner: setup %.1f ps, hold %.1f ps" $corner \
    [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}
puts "eco: after, [sta::endpoint_violation_count max] setup and\
  [sta::endpoint_violation_count min] hold endpoints missed,\
  [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
report_tns -digits 1
