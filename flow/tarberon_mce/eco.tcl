# tarberon_mce ECO: setup and hold misses left after routing, on extracted
# parasitics, with only the changed nets routed again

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
global_route -end_incremental
puts "eco: $released nets to route again"

if {$released > 0} {
  detailed_route \
    -output_drc $build/7_eco_drc.rpt \
    -or_seed 42 \
    -verbose 1
}
global_connect
