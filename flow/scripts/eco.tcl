# ECO stage on the routed database: the level's repairs on extracted
# parasitics, then new wires for the nets that they changed and no others
source flow/asap7.tcl
source flow/lib/flow.tcl
source flow/$::env(LEVEL)/setup.tcl

# Slack, slew and capacitance at both corners, before and after the edits
proc report_eco_figures {label} {
  foreach corner {slow fast} {
    puts [format "eco: %s, %s corner: setup %.1f ps, hold %.1f ps" $label $corner \
      [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
  }
  puts "eco: $label, [sta::endpoint_violation_count max] setup and\
    [sta::endpoint_violation_count min] hold endpoints missed,\
    [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
  report_tns -digits 1
}

# SPEF of a stage at both corners
proc read_extracted_parasitics {stage} {
  global build
  foreach corner {slow fast} {
    read_spef -corner $corner $build/$stage.spef
  }
}

# Terminals of every signal net, each with its cell's master and location
proc connection_snapshot {} {
  set snapshot {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terminals {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terminals [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    foreach bterm [$net getBTerms] {
      lappend terminals [$bterm getName]
    }
    dict set snapshot [$net getName] [lsort $terminals]
  }
  return $snapshot
}

# The parasitics come from a session of their own: extraction rewrites every
# wire that it reads and drops the router's patches, and the detailed router
# then read thousands of violations on a block that had none, and stopped
# (DRT-0206).
set ::env(STAGE) 6_2_route
exec openroad -no_init -no_splash -exit -log $build/6_2_extract.log flow/scripts/extract.tcl >& /dev/null

set ::clock_tree_built 1
open_stage 6_2_route {slow fast}
set_dont_use $kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

read_extracted_parasitics 6_2_route
report_eco_figures before

if {!$eco_edits} {
  file copy -force $build/6_2_route.odb $build/7_eco.odb
  close [open $build/7_eco_released.txt w]
  puts "eco: edits off, the routed database goes on unchanged"
  return
}

# level's repairs
set before [connection_snapshot]
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set eco_extra_nets {}
set cells_before [llength [[ord::get_db_block] getInsts]]
source flow/$::env(LEVEL)/eco.tcl
puts "eco: [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] cells added"

# Cells that the repairs did not resize stay where they are, so that only new
# and resized cells move in legalization.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set legalized [expr {![catch detailed_placement]}]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {!$legalized} {
  puts "eco: no room among the locked cells, legalizing with every cell free"
  detailed_placement
}

# Nets that are new or gone, or whose terminals changed, moved or were
# resized, are released: they lose their wires, and every other net keeps its
# wire as routed.
set after [connection_snapshot]
set released $eco_extra_nets
dict for {name terminals} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $terminals} {
    lappend released $name
  }
}
foreach name [dict keys $before] {
  if {![dict exists $after $name]} {
    lappend released $name
  }
}
set released [lsort -unique $released]
foreach name $released {
  set net [[ord::get_db_block] findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set file [open $build/7_eco_released.txt w]
puts $file [join $released \n]
close $file
puts "eco: [llength $released] nets released"

# The level's edits opened the global router's incremental mode. Its routes
# of the released nets stopped on congestion in an earlier pass (GRT-0116),
# so the overflow is allowed and the detailed router's violations judge it.
global_route -end_incremental -allow_congestion -congestion_report_file $build/7_eco_congestion.rpt

# The router reads the tree's double-spacing rule as violations against the
# driving cells' own pins on M1, also on clock wires that it has not touched,
# and routes those again with their neighbours. The nets that keep their
# wires lose the rule while the router runs and get it back afterwards.
set rules {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [$net getName] ni $released} {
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

# Extraction after the database is saved, and its SPEF read back, since
# extract_parasitics alone does not annotate the timer.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/7_eco.spef
read_extracted_parasitics 7_eco
report_eco_figures after
