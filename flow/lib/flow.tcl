# Procedures shared by the openroad stages of both levels

# Liberty of the given corners; with several, each gets its own name.
proc read_corner_libs {corners} {
  global cell_libs sram_libs place_flavours block_views kit_dir
  source $kit_dir/liberty_suppressions.tcl
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set corner_arg [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach flavour $place_flavours {
      foreach lib $cell_libs($corner,$flavour) {
        read_liberty {*}$corner_arg $lib
      }
    }
    foreach lib $sram_libs {
      read_liberty {*}$corner_arg $lib
    }
    foreach block [dict keys $block_views] {
      read_liberty {*}$corner_arg [dict get $block_views $block]/${block}_$corner.lib
    }
  }
}

# The database of an earlier stage, with Liberty, constraints and wire estimates.
proc open_stage {stage {corners slow}} {
  global build kit_rc_file num_cores
  set_thread_count $num_cores
  read_db $build/$stage.odb
  read_corner_libs $corners
  read_sdc $::flow_sdc
  source $kit_rc_file
}

proc save_stage {stage} {
  global build
  write_db $build/$stage.odb
}

# Layout views of a netlist that is not yet in a database.
proc read_layout_views {} {
  global tech_lef cell_lefs sram_lefs block_views place_flavours kit_flavours
  read_lef $tech_lef
  foreach flavour $place_flavours {
    read_lef [lindex $cell_lefs [lsearch $kit_flavours $flavour]]
  }
  foreach lef $sram_lefs {
    read_lef $lef
  }
  foreach block [dict keys $block_views] {
    read_lef [dict get $block_views $block]/$block.lef
  }
}

proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# One macro at core coordinates in um, origin at its lower left corner after
# orientation; the caller names it by its instance path.
proc place_block {name x y orientation} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  place_macro -macro_name $name \
    -location [list [expr {[$core xMin] / double($dbu) + $x}] [expr {[$core yMin] / double($dbu) + $y}]] \
    -orientation $orientation
}

# Standard-cell area (taps included, fill and decap left out) over the core
# less the macros.
proc utilization {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![string match *FILL* [$master getName]] && ![string match DECAP* [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
  return [dict create cell_area $cell_area macro_area $macro_area core_area $core_area \
    utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
}

# Slack, area and cell counts of a stage, printed and kept as name value lines.
proc record_stage {stage} {
  global build
  set lines {}
  lappend lines [list stage $stage]
  lappend lines [list wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]]
  lappend lines [list tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]]
  set block [ord::get_db_block]
  lappend lines [list instances [llength [$block getInsts]]]
  dict for {key value} [utilization] {
    lappend lines [list $key [format %.2f $value]]
  }
  set flavour_counts {}
  set cells 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(\w+)$} $name -> flavour] && ![string match TAPCELL* $name]} {
      dict incr flavour_counts $flavour
      incr cells
    }
  }
  dict for {flavour count} $flavour_counts {
    lappend lines [list cells_$flavour $count]
    lappend lines [list share_${flavour}_pct [format %.1f [expr {100.0 * $count / $cells}]]]
  }
  set file [open $build/$stage.metrics w]
  foreach line $lines {
    puts $file [join $line " "]
    puts [join $line " "]
  }
  close $file
}

proc find_instance {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    error "$pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

# Ports matching a pattern, buses in bit order.
proc ports_matching {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && [$bterm getSigType] ni {POWER GROUND}} {
      regexp {^(.*?)(?:\[(\d+)\])?$} $name -> base bit
      lappend found [list $base [expr {$bit eq "" ? -1 : $bit}] $name]
    }
  }
  set names {}
  foreach entry [lsort -index 0 [lsort -integer -index 1 $found]] {
    lappend names [lindex $entry 2]
  }
  return $names
}

# Pins in groups along one die edge, one per slot with a gap of some slots
# between groups, alternating between the layers and centred on the span
# (um along the edge). Each pin sits on a track of its layer, and every signal
# port must be in a group.
proc place_edge_pins {edge span groups layers slot gap length} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]

  set order {}
  foreach group $groups {
    if {[llength $order]} {
      for {set i 0} {$i < $gap} {incr i} {
        lappend order {}
      }
    }
    foreach pattern $group {
      set names [ports_matching $pattern]
      if {![llength $names]} {
        error "pin group pattern $pattern matches no port"
      }
      lappend order {*}$names
    }
  }
  set placed [lsearch -all -inline -not $order {}]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
      error "port [$bterm getName] is in no pin group"
    }
  }

  set start [expr {([lindex $span 0] + [lindex $span 1]) / 2.0 - [llength $order] * $slot / 2.0}]
  if {$start < [lindex $span 0]} {
    error "[llength $order] pin slots do not fit in $span"
  }
  set index 0
  foreach name $order {
    set along [expr {$start + $index * $slot}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    incr index
    if {$name eq ""} {
      continue
    }
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    set tracks [expr {$edge in {east west} ? [$grid getGridY] : [$grid getGridX]}]
    set target [expr {round($along * $dbu)}]
    set best [lindex $tracks 0]
    foreach track $tracks {
      if {abs($track - $target) < abs($best - $target)} {
        set best $track
      }
    }
    set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
    set along [expr {$best / double($dbu)}]
    switch $edge {
      east { set location [list [expr {[$die xMax] / double($dbu)}] $along]; set size [list $length $width] }
      west { set location [list [expr {[$die xMin] / double($dbu)}] $along]; set size [list $length $width] }
      north { set location [list $along [expr {[$die yMax] / double($dbu)}]]; set size [list $width $length] }
      south { set location [list $along [expr {[$die yMin] / double($dbu)}]]; set size [list $width $length] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }
}

# Boxes for the layout picture in um: macros, pins, and each cell under the
# unit that its name begins with. Gates that synthesis named afresh have no
# unit and are drawn as plain logic.
proc write_picture_boxes {file} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set out [open $file w]
  set die [$block getDieArea]
  puts $out "die [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]"
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[string match TAPCELL* [$master getName]] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    } else {
      set name [$inst getName]
      set dot [string first . $name]
      set kind [expr {$dot > 0 ? [string range $name 0 [expr {$dot - 1}]] : "logic"}]
    }
    set box [$inst getBBox]
    puts $out "$kind [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]"
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        puts $out "pin [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]"
      }
    }
  }
  close $out
}
