# Floorplan and scan targets of a placed level (openroad, with LEVEL and STAGE set)
source flow/asap7.tcl
source flow/lib/flow.tcl
source flow/$::env(LEVEL)/setup.tcl

# The outline is sized for 56% of the routed cell area, and cells only grow
# after placement, so the placed stage is held to the routed bound of 58%.
set placed_utilization_limit 58.0
set routing_range [dict get {mce_slice {M2 M6} tarberon_mce {M2 M7}} $design]
set top_layer [lindex $routing_range 1]
set aspect_range {1.9 2.1}
set channel_limit 10.0

set failures 0
proc verdict {ok what} {
  global failures
  puts "[expr {$ok ? "PASS" : "FAIL"}] $what"
  if {!$ok} {
    incr failures
  }
}

# A group of verdicts runs, or is left out with the reason why it does not
# apply to this level.
set groups_run {}
set groups_skipped {}
proc group {name {reason ""}} {
  global groups_run groups_skipped
  if {$reason eq ""} {
    lappend groups_run $name
    puts "== $name"
    return 1
  }
  lappend groups_skipped $name
  puts "== $name: not checked, $reason"
  return 0
}

proc lcm {a b} {
  set x $a
  set y $b
  while {$y} {
    set y [expr {$x % [set x $y]}]
  }
  expr {$a / $x * $b}
}

proc clean {name} {
  string map {\\ {}} $name
}

read_db $build/$::env(STAGE).odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
puts "$design $::env(STAGE): die [expr {[$die dx] / double($dbu)}] x [expr {[$die dy] / double($dbu)}] um"

# SRAMs, and the hardened blocks that the top places
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    lappend macros $inst
  }
}
set slices {}
foreach name [dict keys $block_views] {
  lappend slices {*}[instances_of $name]
}
set is_top [expr {[dict size $block_views] > 0}]

# Track coordinates of every layer across its direction, from the database
foreach grid [$block getTrackGrids] {
  set layer [$grid getTechLayer]
  set coordinates [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
  foreach coordinate $coordinates {
    set track([$layer getName],$coordinate) 1
  }
}
proc on_track {layer x_min y_min x_max y_max} {
  global track tech
  set sum [expr {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL" ? $y_min + $y_max : $x_min + $x_max}]
  expr {$sum % 2 == 0 && [info exists track($layer,[expr {$sum / 2}])]}
}

# Signal pin shapes of a block instance in the parent's coordinates, as
# {pin layer x_min y_min x_max y_max}. Slices are placed mirrored or not, and
# never turned.
proc instance_pin_shapes {inst} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set orientation [$inst getOrient]
  set shapes {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape isVia]} {
          continue
        }
        lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x_min y_min x_max y_max
        if {$orientation in {MY R180}} {
          lassign [list [expr {$width - $x_max}] [expr {$width - $x_min}]] x_min x_max
        }
        if {$orientation in {MX R180}} {
          lassign [list [expr {$height - $y_max}] [expr {$height - $y_min}]] y_min y_max
        }
        if {$orientation ni {R0 MY MX R180}} {
          return {}
        }
        lappend shapes [list [$mterm getName] [[$shape getTechLayer] getName] \
          [expr {$x + $x_min}] [expr {$y + $y_min}] [expr {$x + $x_max}] [expr {$y + $y_max}]]
      }
    }
  }
  return $shapes
}

# Slices sorted into columns from west to east, each from south to north
set columns {}
foreach slice [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $slices] {
  set box [$slice getBBox]
  set last [lindex $columns end]
  if {[llength $last] && [[[lindex $last 0] getBBox] xMax] > [$box xMin]} {
    lset columns end [concat $last [list $slice]]
  } else {
    lappend columns [list $slice]
  }
}
set columns [lmap column $columns {lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $column}]

# The spine lies between the west column's east edge and the east column's
# west edge.
if {[llength $columns] == 2} {
  set spine_west [tcl::mathfunc::max {*}[lmap slice [lindex $columns 0] {[$slice getBBox] xMax}]]
  set spine_east [tcl::mathfunc::min {*}[lmap slice [lindex $columns 1] {[$slice getBBox] xMin}]]
}

# outline
if {[group outline]} {
  set width [$die dx]
  set height [$die dy]
  if {!$is_top} {
    # A mirrored copy stays on the site and on the tracks of every vertical
    # layer when the width is a whole number of their common step.
    set site [[lindex [$block getRows] 0] getSite]
    set step [$site getWidth]
    set step_layers {}
    foreach layer [$tech getLayers] {
      if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "VERTICAL" && [$layer getRoutingLevel] <= $top_level} {
        set grid [$block findTrackGrid $layer]
        set step [lcm $step [lindex [$grid getGridPatternX 0] 2]]
        lappend step_layers [$layer getName]
      }
    }
    verdict [expr {$width % $step == 0}] [format "outline: width %.3f um, %.3f steps of %.3f um (site and %s tracks)" \
      [expr {$width / double($dbu)}] [expr {$width / double($step)}] [expr {$step / double($dbu)}] [join $step_layers ", "]]
    set row_height [$site getHeight]
    verdict [expr {$height % $row_height == 0}] [format "outline: height %.3f um, %.3f rows of %.3f um" \
      [expr {$height / double($dbu)}] [expr {$height / double($row_height)}] [expr {$row_height / double($dbu)}]]
  } else {
    set aspect [expr {double($height) / $width}]
    lassign $aspect_range aspect_min aspect_max
    verdict [expr {$aspect >= $aspect_min && $aspect <= $aspect_max}] \
      [format "outline: aspect %.3f (%.3f x %.3f um), range %.1f to %.1f" $aspect \
        [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] $aspect_min $aspect_max]
  }
}

# utilization
if {[group utilization [expr {$is_top ? "the placed-utilization target is the slice's, and the top's outline follows from its slices" : ""}]]} {
  set figures [utilization]
  verdict [expr {[dict get $figures utilization] <= $placed_utilization_limit}] \
    [format "utilization %.1f%% of the core less macros, limit %.1f%%" [dict get $figures utilization] $placed_utilization_limit]
}

# macro orientation: the pin edge (west in R0 and MX, east in MY and R180)
# away from the die edge
if {[group "macro orientation" [expr {$is_top && ![llength $macros] ? "the level holds no SRAM" : ""}]]} {
  verdict [expr {[llength $macros] > 0}] "macros: [llength $macros] SRAMs"
  set pin_edge_clearance [expr {round(5.0 * $dbu)}]
  foreach macro $macros {
    set box [$macro getBBox]
    set orientation [$macro getOrient]
    if {$orientation in {R0 MX}} {
      set clearance [expr {[$box xMin] - [$die xMin]}]
    } elseif {$orientation in {MY R180}} {
      set clearance [expr {[$die xMax] - [$box xMax]}]
    } else {
      set clearance -1
    }
    verdict [expr {$clearance >= $pin_edge_clearance}] \
      [format "macro %s %s: pin edge %.2f um from the die edge" [clean [$macro getName]] $orientation [expr {$clearance / double($dbu)}]]
  }
}

# every instance placed, since the verdicts below read positions
if {[group placement]} {
  set unplaced {}
  set instances 0
  foreach inst [$block getInsts] {
    incr instances
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      lappend unplaced [$inst getName]
    }
  }
  verdict [expr {![llength $unplaced]}] "placement: [llength $unplaced] of $instances instances unplaced [lrange $unplaced 0 5]"
}

# keep-outs: no cell within the halo of an SRAM or a slice
set keepout_blocks [concat $macros $slices]
if {[group keep-outs]} {
  set halo_x [expr {round($macro_halo_x * $dbu)}]
  set halo_y [expr {round($macro_halo_y * $dbu)}]
  set zones {}
  foreach macro $keepout_blocks {
    set box [$macro getBBox]
    lappend zones [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    set intruders([$macro getName]) 0
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set cell [$inst getBBox]
    set x_min [$cell xMin]
    set y_min [$cell yMin]
    set x_max [$cell xMax]
    set y_max [$cell yMax]
    foreach macro $keepout_blocks zone $zones {
      lassign $zone zone_x_min zone_y_min zone_x_max zone_y_max
      if {$x_min < $zone_x_max && $x_max > $zone_x_min && $y_min < $zone_y_max && $y_max > $zone_y_min} {
        incr intruders([$macro getName])
      }
    }
  }
  foreach macro $keepout_blocks {
    verdict [expr {$intruders([$macro getName]) == 0}] \
      [format "macro %s: %d cells inside its keep-out of %.2f x %.2f um" [clean [$macro getName]] $intruders([$macro getName]) $macro_halo_x $macro_halo_y]
  }
}

# pins: on the level's pin edge, on its pin layers no higher than the top
# layer, in group order along the edge, and at the top within the spine
if {[group pins]} {
  switch $pin_edge {
    east { set edge [$die xMax] }
    west { set edge [$die xMin] }
    north { set edge [$die yMax] }
    south { set edge [$die yMin] }
  }
  set across_edge [expr {$pin_edge in {east west}}]
  set pin_direction [expr {$across_edge ? "HORIZONTAL" : "VERTICAL"}]
  set order {}
  foreach group $pin_groups {
    foreach pattern $group {
      lappend order {*}[ports_matching $pattern]
    }
  }
  set misplaced {}
  set previous -1
  set out_of_order {}
  set outside_spine {}
  foreach name $order {
    set bterm [$block findBTerm $name]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
      lappend misplaced "$name unplaced"
      continue
    }
    set shape [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [$shape getTechLayer]
    if {$across_edge} {
      set touches [expr {[$shape xMin] == $edge || [$shape xMax] == $edge}]
      set along [expr {([$shape yMin] + [$shape yMax]) / 2}]
    } else {
      set touches [expr {[$shape yMin] == $edge || [$shape yMax] == $edge}]
      set along [expr {([$shape xMin] + [$shape xMax]) / 2}]
    }
    if {!$touches || [$layer getName] ni $pin_layers || [$layer getDirection] ne $pin_direction || [$layer getRoutingLevel] > $top_level} {
      lappend misplaced "$name on [$layer getName] at [expr {[$shape xMin] / double($dbu)}] [expr {[$shape yMin] / double($dbu)}]"
    }
    if {$along <= $previous} {
      lappend out_of_order $name
    }
    set previous $along
    if {$is_top && !$across_edge && [info exists spine_west] && ([$shape xMin] < $spine_west || [$shape xMax] > $spine_east)} {
      lappend outside_spine "$name at [expr {[$shape xMin] / double($dbu)}]"
    }
  }
  verdict [expr {![llength $misplaced]}] "pins: [llength $order] signal pins, [llength $misplaced] off the $pin_edge edge or its layers [join $pin_layers {, }]"
  foreach line [lrange $misplaced 0 10] {
    puts "  $line"
  }
  verdict [expr {![llength $out_of_order]}] "pins: [llength $out_of_order] out of group order"
  foreach name [lrange $out_of_order 0 10] {
    puts "  $name"
  }
  if {$is_top} {
    set spine_known [info exists spine_west]
    verdict [expr {$spine_known && ![llength $outside_spine]}] [expr {$spine_known ? \
      [format "pins: %d of %d outside the spine's span %.3f to %.3f um" [llength $outside_spine] [llength $order] \
        [expr {$spine_west / double($dbu)}] [expr {$spine_east / double($dbu)}]] : \
      "pins: no spine between two columns of slices"}]
    foreach line [lrange $outside_spine 0 10] {
      puts "  $line"
    }
  }

  # every signal port centred on a track of its layer
  set ports 0
  set off_track {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr ports
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        set layer [[$shape getTechLayer] getName]
        if {![on_track $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
          lappend off_track "[$bterm getName] on $layer at [expr {[$shape xMin] / double($dbu)}] [expr {[$shape yMin] / double($dbu)}]"
        }
      }
    }
  }
  verdict [expr {$ports > 0 && ![llength $off_track]}] "pins: [llength $off_track] of $ports signal pins off the tracks of their layers"
  foreach line [lrange $off_track 0 10] {
    puts "  $line"
  }
}

# slices at the top: pins on the spine edge and on the top's tracks, rows on
# the common step of the pin layers' tracks, and plain channels
if {[group slices [expr {$is_top ? "" : "the level places no slice"}]]} {
  verdict [expr {[llength $columns] == 2}] "slices: [llength $slices] in [llength $columns] columns, two expected"
  set spine_centre [expr {([$die xMin] + [$die xMax]) / 2}]
  set pin_layer_names {}
  foreach slice $slices {
    set box [$slice getBBox]
    set name [clean [$slice getName]]
    set facing [expr {([$box xMin] + [$box xMax]) / 2 < $spine_centre ? "east" : "west"}]
    set edge [expr {$facing eq "east" ? [$box xMax] : [$box xMin]}]
    set shapes [instance_pin_shapes $slice]
    set off_edge 0
    set off_track {}
    foreach shape $shapes {
      lassign $shape pin layer x_min y_min x_max y_max
      if {$layer ni $pin_layer_names} {
        lappend pin_layer_names $layer
      }
      if {$x_min != $edge && $x_max != $edge} {
        incr off_edge
      }
      if {![on_track $layer $x_min $y_min $x_max $y_max]} {
        lappend off_track "$pin on $layer at [expr {$x_min / double($dbu)}] [expr {$y_min / double($dbu)}]"
      }
    }
    verdict [expr {[llength $shapes] > 0 && $off_edge == 0}] \
      "slice $name [$slice getOrient]: [llength $shapes] signal pin shapes, $off_edge off its $facing (spine) edge"
    verdict [expr {[llength $shapes] > 0 && ![llength $off_track]}] \
      [format "slice %s at %.3f %.3f um: %d of %d signal pins off the top's tracks" $name \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [llength $off_track] [llength $shapes]]
    foreach line [lrange $off_track 0 5] {
      puts "  $line"
    }
  }

  # Row pitch on the common step of the tracks that carry slice pins, so that
  # every row's pins land on tracks as the first row's do.
  set pitch_step 1
  foreach layer $pin_layer_names {
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    set pattern [expr {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL" ? [$grid getGridPatternY 0] : [$grid getGridPatternX 0]}]
    set pitch_step [lcm $pitch_step [lindex $pattern 2]]
  }
  set channels 0
  foreach column $columns {
    for {set i 1} {$i < [llength $column]} {incr i} {
      set lower [lindex $column [expr {$i - 1}]]
      set upper [lindex $column $i]
      set names "[clean [$lower getName]] to [clean [$upper getName]]"
      set pitch [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMin]}]
      verdict [expr {$pitch % $pitch_step == 0}] [format "row pitch %s: %.3f um, %.3f steps of %.3f um (%s tracks)" $names \
        [expr {$pitch / double($dbu)}] [expr {$pitch / double($pitch_step)}] [expr {$pitch_step / double($dbu)}] [join $pin_layer_names ", "]]
      set gap [expr {([[$upper getBBox] yMin] - [[$lower getBBox] yMax]) / double($dbu)}]
      incr channels
      verdict [expr {$gap >= 0 && $gap <= $channel_limit}] [format "channel %s: %.3f um, limit %.1f um" $names $gap $channel_limit]
    }
  }
  verdict [expr {$channels > 0}] "channels: $channels between [llength $slices] slices in [llength $columns] columns"

  # Channel between each slice and the spine: the gap from its spine edge to
  # the nearest spine cell beside it. Taps, fill and decap carry no logic.
  foreach slice $slices {
    set spine_gap($slice) ""
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set cell [$inst getBBox]
    foreach slice $slices {
      set box [$slice getBBox]
      if {[$cell yMax] <= [$box yMin] || [$cell yMin] >= [$box yMax]} {
        continue
      }
      if {([$box xMin] + [$box xMax]) / 2 < $spine_centre} {
        set distance [expr {[$cell xMin] - [$box xMax]}]
      } else {
        set distance [expr {[$box xMin] - [$cell xMax]}]
      }
      if {$distance >= 0 && ($spine_gap($slice) eq "" || $distance < $spine_gap($slice))} {
        set spine_gap($slice) $distance
      }
    }
  }
  foreach slice $slices {
    set name [clean [$slice getName]]
    if {$spine_gap($slice) eq ""} {
      verdict 0 "spine channel $name: no spine cell beside it"
    } else {
      set width [expr {$spine_gap($slice) / double($dbu)}]
      verdict [expr {$width <= $channel_limit}] [format "spine channel %s: %.3f um to the nearest spine cell, limit %.1f um" $name $width $channel_limit]
    }
  }
}

# routing layers of the settings and the database, and of every supply shape
if {[group routing]} {
  lassign $routing_range bottom_layer top_layer
  set bottom_level [[$tech findLayer $bottom_layer] getRoutingLevel]
  set ranges [list signal $signal_layers clock $clock_layers]
  foreach {layers adjustment} $route_adjustments {
    lappend ranges adjustment $layers
  }
  foreach {kind range} $ranges {
    lassign [split $range -] low high
    set low_level [[$tech findLayer $low] getRoutingLevel]
    set high_level [[$tech findLayer $high] getRoutingLevel]
    if {$kind eq "signal"} {
      set ok [expr {$low_level == $bottom_level && $high_level == $top_level}]
    } else {
      set ok [expr {$low_level >= $bottom_level && $high_level <= $top_level}]
    }
    verdict $ok "routing: $kind layers $range in the settings, level range $bottom_layer-$top_layer"
  }
  set stored_low [$block getMinRoutingLayer]
  set stored_high [$block getMaxRoutingLayer]
  verdict [expr {$stored_low == $bottom_level && $stored_high == $top_level}] \
    "routing: database routing levels $stored_low to $stored_high, level range $bottom_layer-$top_layer"
}
if {[group "supply layers" [expr {$is_top ? "M8 and M9 carry the top's power" : ""}]]} {
  set high_shapes 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [expr {[$box isVia] ? "" : [$box getTechLayer]}]
        if {$layer ne "" && [$layer getRoutingLevel] > $top_level} {
          incr high_shapes
        }
      }
    }
  }
  verdict [expr {$high_shapes == 0}] "routing: $high_shapes supply shapes above $top_layer"
}

# scan: no plain flop left, every scan flop on one of the chains, and each
# chain through the chains of its blocks in order
if {[group scan]} {
  set plain 0
  set scan_flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} {
      incr plain
    } elseif {[string match SDF* $master]} {
      lappend scan_flops [$inst getName]
    }
  }
  verdict [expr {$plain == 0 && [llength $scan_flops] > 0}] "scan: [llength $scan_flops] scan flops, $plain plain flops"
}

# The next scan flop, lockup latch, block scan input or scan output of a
# chain, through the buffers that repair puts on the way.
proc next_on_chain {net} {
  if {$net eq "NULL"} {
    return {}
  }
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        return [list flop [$iterm getInst]]
      }
      if {$pin eq "D" && [string match DLL* [[[$iterm getInst] getMaster] getName]]} {
        return [list latch [$iterm getInst]]
      }
      if {[[[$iterm getInst] getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
        return [list block [$iterm getInst] $bit]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return {}
}
# A chain that goes by clock branch passes each branch once, in the plan's
# order, and changes branch only through a lockup latch on the launching
# side's clock net. A flop's branch is that of its clock sink (the flop or
# its gate), and a block is a branch of its own.
proc branch_verdict {in_port order walk} {
  set runs {}
  set faults {}
  set launch ""
  set latches {}
  foreach step $walk {
    lassign $step kind inst
    if {$kind eq "latch"} {
      lappend latches $inst
      continue
    }
    if {$kind eq "flop"} {
      set branch [spine_branch [[clock_sink $inst] getName]]
      set clock [[$inst findITerm CLK] getNet]
    } else {
      set branch [clean [$inst getName]]
      set clock [[$inst findITerm clk] getNet]
    }
    if {$launch ne "" && $branch ne [lindex $launch 0]} {
      if {![llength $latches]} {
        lappend faults "no lockup latch from [lindex $launch 0] to $branch"
      }
    }
    foreach latch $latches {
      if {$launch eq "" || [[$latch findITerm CLK] getNet] ne [lindex $launch 1]} {
        lappend faults "[clean [$latch getName]] not on the launching clock net"
      }
    }
    if {[llength $runs] && [lindex $runs end 0] eq $branch} {
      lset runs end 1 [expr {[lindex $runs end 1] + 1}]
    } else {
      lappend runs [list $branch 1]
    }
    set launch [list $branch $clock]
    set latches {}
  }
  set position -1
  foreach run $runs {
    set next [lsearch -exact $order [lindex $run 0]]
    if {$next <= $position} {
      lappend faults "[lindex $run 0] out of order"
    }
    set position $next
  }
  set listing [join [lmap run $runs {expr {[string match u_slice* [lindex $run 0]] ? [lindex $run 0] : [join $run]}}] {, }]
  verdict [expr {![llength $faults]}] \
    "scan: $in_port by branch $listing[expr {[llength $faults] ? "; [join $faults {; }]" : ""}]"
}

if {"scan" in $groups_run} {
  set on_chain 0
  foreach chain $scan_plan {
    lassign $chain in_port out_port clock chain_blocks
    set expected {}
    foreach name $chain_blocks {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
      if {$inst eq "NULL"} {
        lappend expected "$name missing"
        continue
      }
      foreach mterm [[$inst getMaster] getMTerms] {
        if {[regexp {^scan_in\[(\d+)\]$} [$mterm getName] -> bit]} {
          lappend expected [list $bit "$name:$bit"]
        }
      }
    }
    set expected [lmap entry [lsort -integer -index 0 $expected] {lindex $entry 1}]
    set step [next_on_chain [[$block findBTerm $in_port] getNet]]
    set length 0
    set latches 0
    set passed {}
    set walk {}
    array unset visited
    while {[lindex $step 0] in {flop latch block}} {
      set inst [lindex $step 1]
      lappend walk $step
      if {[lindex $step 0] in {flop latch}} {
        if {[info exists visited($inst)]} {
          set step [list loop [$inst getName]]
          break
        }
        set visited($inst) 1
        if {[lindex $step 0] eq "flop"} {
          incr length
          set step [next_on_chain [[$inst findITerm QN] getNet]]
        } else {
          incr latches
          set step [next_on_chain [[$inst findITerm Q] getNet]]
        }
      } else {
        set bit [lindex $step 2]
        lappend passed "[clean [$inst getName]]:$bit"
        if {[llength $passed] > [llength $expected]} {
          break
        }
        set step [next_on_chain [[$inst findITerm "scan_out\[$bit\]"] getNet]]
      }
    }
    set on_chain [expr {$on_chain + $length}]
    set end [expr {$step eq {} ? "nowhere" : [lindex $step 1]}]
    set through [expr {$latches ? ", $latches lockup latches" : ""}]
    append through [expr {[llength $passed] ? " and block chains [join $passed]" : ""}]
    set missed [expr {$passed eq $expected ? "" : ", block chains [join $expected] expected"}]
    verdict [expr {$length > 0 && $step eq [list port $out_port] && $passed eq $expected}] \
      "scan: $length flops$through from $in_port to $end$missed"
    if {[llength [lindex $chain 4]]} {
      branch_verdict $in_port [concat [lindex $chain 4] $chain_blocks] $walk
    }
  }
  verdict [expr {$on_chain == [llength $scan_flops]}] "scan: $on_chain of [llength $scan_flops] scan flops on a chain"
}

puts "verdicts run at $design: [join $groups_run {, }]"
if {[llength $groups_skipped]} {
  puts "not applicable at $design: [join $groups_skipped {, }]"
}
if {$failures} {
  puts "$failures checks failed"
  exit 1
}
puts "all checks passed"
