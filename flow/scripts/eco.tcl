# ECO stage on the routed database: the level's repairs on extracted
# parasitics, then incremental routing of what they touched
source flow/asap7.tcl
source flow/lib/flow.tcl
source flow/$::env(LEVEL)/setup.tcl

# Master and location of every instance, to find what the ECO changed.
proc instance_snapshot {} {
  set snapshot {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $snapshot
}

# Nets on instances that are new, resized or moved since the snapshot; their
# wires are destroyed so that the router takes them again.
proc release_changed_nets {snapshot} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict size $nets]
}

set ::clock_tree_built 1
open_stage 6_2_route {slow fast}
set_dont_use $kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set before [llength [[ord::get_db_block] getInsts]]
source flow/$::env(LEVEL)/eco.tcl
set added [expr {[llength [[ord::get_db_block] getInsts]] - $before}]
puts "eco: $added cells added"

# extract_parasitics drops the router's patches (minimum-area fills), so with
# the level's edits off the routed database itself goes on, unchanged.
if {$eco_edits} {
  save_stage 7_eco
} else {
  file copy -force $build/6_2_route.odb $build/7_eco.odb
  puts "eco: edits off, the routed database goes on unchanged"
}
