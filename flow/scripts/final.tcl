# Final stage: fill, then the database, DEF, netlist and extracted parasitics
source flow/asap7.tcl
source flow/lib/flow.tcl
source flow/$::env(LEVEL)/setup.tcl

set ::clock_tree_built 1
open_stage 7_swap {slow fast typical}

filler_placement $fill_masters
global_connect
check_placement -verbose
save_stage final
write_def $build/final.def

# netlist without the cells that carry no logic
set empty_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach pattern [concat $fill_masters $tap_master] {
      if {[string match $pattern [$master getName]]} {
        lappend empty_masters [$master getName]
      }
    }
  }
}
write_verilog -remove_cells [lsort -unique $empty_masters] $build/final.v

# The kit has one extraction rule set, so every corner gets the same
# parasitics and differs only by its Liberty.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/final_slow.spef
foreach corner {fast typical} {
  file copy -force $build/final_slow.spef $build/final_$corner.spef
}

# extract_parasitics alone leaves the timer without wire parasitics
foreach corner {slow fast typical} {
  read_spef -corner $corner $build/final_$corner.spef
}
read_sdc $::flow_sdc
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
record_stage final
