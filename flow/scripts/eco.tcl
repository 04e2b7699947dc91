# ECO stage on the routed database: the level's repairs on extracted
# parasitics, then new wires for the nets that they changed and no others
source flow/asap7.tcl
source flow/lib/flow.tcl
source flow/$::env(LEVEL)/setup.tcl
# fixed thread count of the level's ECO stage, also for its child sessions
if {[info exists eco_threads]} {
  set num_cores $eco_threads
  set ::env(NUM_CORES) $eco_threads
}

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

proc destroy_wires {names} {
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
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

# Port budgets count from the mean clock arrival, measured as the
# constraints are read, so they are read again on the extracted parasitics.
read_extracted_parasitics 6_2_route
read_sdc $::flow_sdc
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
destroy_wires $released
puts "eco: [llength $released] nets released"

# The level's edits opened the global router's incremental mode. Its routes
# of the released nets stopped on congestion in an earlier pass (GRT-0116),
# so the overflow is allowed and the detailed router's violations judge it.
global_route -end_incremental -allow_congestion -congestion_report_file $build/7_eco_congestion.rpt

# The detailed router runs in a session of its own, since an error stops it
# before its log is written. It can stop on a pin without an access point
# (DRT-1231) on a net that the edits did not touch. We then release that
# net, or on a later stop at the same pin the nets of the cells within one
# more row of it, and route again.
file delete $build/7_eco.odb
set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
set reach {}
set attempt 0
while 1 {
  incr attempt
  set file [open $build/7_eco_released.txt w]
  puts $file [join $released \n]
  close $file
  save_stage 7_eco_edited

  set log $build/7_eco_route_$attempt.log
  set start [clock seconds]
  set failed [catch {
    exec openroad -no_init -no_splash -exit -log $log flow/scripts/eco_route.tcl >& /dev/null
  }]
  puts "eco: attempt $attempt, the routing session took [expr {[clock seconds] - $start}] s"
  if {!$failed && [file exists $build/7_eco.odb]} {
    break
  }
  file delete $build/7_eco.odb

  set channel [open $log]
  set text [read $channel]
  close $channel
  set pins {}
  foreach {line pin} [regexp -all -inline -line {^\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text] {
    lappend pins $pin
  }
  set pins [lsort -unique $pins]
  if {![llength $pins]} {
    error "eco: detailed routing stopped in attempt $attempt, see $log"
  }

  # blocked pins' nets, or the nets of the cells within some rows of the pin
  set new_names {}
  foreach pin $pins {
    set slash [string last / $pin]
    set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: no instance for the blocked pin $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL" && [$net getName] ni $released} {
      lappend new_names [$net getName]
      continue
    }
    dict incr reach $pin
    set margin [expr {[dict get $reach $pin] * $row_height}]
    set box [$inst getBBox]
    foreach other [[ord::get_db_block] getInsts] {
      set other_box [$other getBBox]
      if {[$other_box xMax] < [$box xMin] - $margin || [$other_box xMin] > [$box xMax] + $margin
          || [$other_box yMax] < [$box yMin] - $margin || [$other_box yMin] > [$box yMax] + $margin} {
        continue
      }
      foreach iterm [$other getITerms] {
        set other_net [$iterm getNet]
        if {$other_net ne "NULL" && ![$other_net isSpecial] && [$other_net getName] ni $released} {
          lappend new_names [$other_net getName]
        }
      }
    }
  }
  set new_names [lsort -unique $new_names]
  puts "eco: attempt $attempt found no access point at [join $pins {, }],\
    releasing [llength $new_names] more nets"
  if {![llength $new_names]} {
    error "eco: no more nets to release around the blocked pins, see $log"
  }
  if {$attempt == 4} {
    error "eco: detailed routing stopped in $attempt attempts, see $log"
  }
  destroy_wires $new_names
  set released [lsort -unique [concat $released $new_names]]
}
puts "eco: routed in attempt $attempt with [llength $released] nets released"

# router's violations and the figures after the ECO
set channel [open $log]
foreach line [split [read $channel] \n] {
  if {[string match "eco: *" $line] || [string match "tns *" $line] || [string match "*DRT-0199*" $line]} {
    puts $line
  }
}
close $channel
