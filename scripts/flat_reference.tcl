# The top's port-budget reference registers for flat timing (openroad): the
# top's final database alone, with the slices as their Liberty views and the
# top's parasitics, one mode and corner, as the top's sign-off times it. The
# SDC's at_mean_arrival then measures the mean over the top's own registers
# and leaves the slices out, as blocks; in the flat netlist every slice
# register would count and the reference would move. Writes one line a
# clock, "CLOCK PIN", to REFERENCE_FILE.
source flow/asap7.tcl
source flow/lib/flow.tcl
set ::env(LEVEL) tarberon_mce
source flow/tarberon_mce/setup.tcl

set top_dir [expr {[info exists ::env(TOP_DIR)] ? $::env(TOP_DIR) : "build/tarberon_mce"}]
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
set corner $::env(CORNER)
read_db $top_dir/final.odb
read_corner_libs [list $corner]
read_spef $top_dir/final_$corner.spef
set ::clock_tree_built 1
read_sdc $sdc_dir/tarberon_mce_$::env(MODE).sdc

set lines {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set comma [string first , $key]
  dict set lines [string range $key 0 [expr {$comma - 1}]] [string range $key [expr {$comma + 1}] end]
}
if {![dict size $lines]} {
  error "flat reference: the top's SDC chose no reference register"
}
set channel [open $::env(REFERENCE_FILE) w]
dict for {clock pin} $lines {
  puts $channel [list $clock $pin]
}
close $channel
