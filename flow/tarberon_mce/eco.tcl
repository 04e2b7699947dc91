# tarberon_mce ECO edits on extracted parasitics

# A database from before global placement inserted test_mode's port buffer
# has none, so it is put back here.
set port_loads [[[[ord::get_db_block] findBTerm test_mode] getNet] getITerms]
if {[llength $port_loads] != 1 || ![string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  insert_buffer -net test_mode -buffer_cell BUFx4_ASAP7_75t_L -buffer_name test_mode_port_buffer
}

# Repairs see estimates from the global routes for the nets that they change
# and the extracted parasitics for every other net. The global router takes
# its routes from the guides in the database. With placement estimates,
# repair_timing stopped on buffering (RSZ-0074).
estimate_parasitics -global_routing
read_extracted_parasitics 6_2_route
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_gate_cloning
repair_timing -hold -hold_margin $eco_hold_margin

# Nets named in the routing stage's last violations get new wires as well.
if {[file exists $build/6_2_route_drc.rpt]} {
  set report [open $build/6_2_route_drc.rpt]
  foreach line [split [read $report] \n] {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      continue
    }
    foreach source $sources {
      regexp {^net:(.*)$} $source -> source
      set net [[ord::get_db_block] findNet $source]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend eco_extra_nets $source
      }
    }
  }
  close $report
}
