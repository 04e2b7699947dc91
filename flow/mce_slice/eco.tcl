# mce_slice ECO: setup and hold misses left after routing, on extracted
# parasitics, with only the changed nets routed again.
#
# The edits are off (eco_edits 0 in setup.tcl): in the first full pass the
# incremental global routing of the changed nets stopped on congestion
# (GRT-0116), and the top's stage later showed that the detailed router then
# takes up every net again. The stage reports the extracted slack and the
# hold misses, and the routed database goes on unchanged.
if {!$eco_edits} {
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 1
  report_check_types -max_slew -max_capacitance -violators
  return
}

set snapshot [instance_snapshot]

# SRAM clock gates: the kit's smallest gate drives a macro's 25 fF clock pin
# with about 150 ps of slew at the typical corner, where the sign-off allows
# 60 ps, and the tree builder leaves a net with one sink alone.
set strong_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICGx1_* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_out [[$inst findITerm GCLK] getNet]
  foreach load [$clock_out getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      $inst swapMaster $strong_gate
      puts "eco: [$inst getName] now [$strong_gate getName]"
      break
    }
  }
}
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
