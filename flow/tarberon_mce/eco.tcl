# tarberon_mce ECO: setup and hold misses left after routing, on extracted
# parasitics, with only the changed nets routed again.
#
# The edits are off (eco_edits 0 in setup.tcl): in this pass the detailed
# router, given the 663 nets that 25 hold buffers and their legalization
# touched, took up every net again over the existing wires and reported
# 580,839 violations a fifth of the way through its first iteration. Until
# that is solved the stage only reports the extracted slack and the hold
# misses, and the routed database goes on unchanged.

# Nets named in the router's last violations, routed again with the rest
proc violation_nets {report} {
  set nets {}
  if {![file exists $report]} {
    return $nets
  }
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.*)$} $source -> name]} {
          set source $name
        }
        set net [[ord::get_db_block] findNet $source]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets $source $net
        }
      }
    }
  }
  close $channel
  return $nets
}

if {!$eco_edits} {
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 1
  report_check_types -max_slew -max_capacitance -violators
  return
}

set snapshot [instance_snapshot]
global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_gate_cloning
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
set released [release_changed_nets $snapshot]
foreach net [dict values [violation_nets $build/6_2_route_drc.rpt]] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr released
  }
}
# The routed wires of every other net fill the global router's grid, so the
# incremental routes of the few released nets report overflow that the
# detailed router, working between those wires, does not meet (GRT-0116 in
# the first full pass); the overflow is allowed and the detailed router's
# violations judge the result.
global_route -end_incremental -allow_congestion -congestion_report_file $build/7_eco_congestion.rpt
puts "eco: $released nets to route again"

if {$released > 0} {
  detailed_route \
    -output_drc $build/7_eco_drc.rpt \
    -or_seed 42 \
    -verbose 1
}
global_connect
