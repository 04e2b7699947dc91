# Extracted parasitics of a routed stage, in a session that saves no database
source flow/asap7.tcl
source flow/lib/flow.tcl
source flow/$::env(LEVEL)/setup.tcl

set stage $::env(STAGE)
open_stage $stage

# write_spef only reports when there is nothing extracted, so an old SPEF
# must not stand in for a missing one.
file delete $build/$stage.spef
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/$stage.spef
if {![file exists $build/$stage.spef]} {
  error "no parasitics extracted from $stage"
}
