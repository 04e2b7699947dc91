# Floorplan and scan targets of the placed slice (openroad, with LEVEL and STAGE set)
source flow/asap7.tcl
source flow/lib/flow.tcl
source flow/$::env(LEVEL)/setup.tcl

# Cells grow by 10 to 25% from placement to routing against the 56% routed
# target, so the placed stage is held to 50%.
set placed_utilization_limit 50.0
set top_layer M6

set failures 0
proc verdict {ok what} {
  global failures
  puts "[expr {$ok ? "PASS" : "FAIL"}] $what"
  if {!$ok} {
    incr failures
  }
}

read_db $build/$::env(STAGE).odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# utilization
set figures [utilization]
verdict [expr {[dict get $figures utilization] <= $placed_utilization_limit}] \
  [format "utilization %.1f%% of the core less macros, limit %.1f%%" [dict get $figures utilization] $placed_utilization_limit]

# macro keep-outs and orientation: no cell within the halo, and the pin edge
# (west in R0 and MX, east in MY and R180) away from the die edge
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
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
    [format "macro %s %s: pin edge %.2f um from the die edge" [$macro getName] $orientation [expr {$clearance / double($dbu)}]]
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMin] < [$box xMax] + $halo_x && [$cell xMax] > [$box xMin] - $halo_x &&
        [$cell yMin] < [$box yMax] + $halo_y && [$cell yMax] > [$box yMin] - $halo_y} {
      incr intruders
    }
  }
  verdict [expr {$intruders == 0}] "macro [$macro getName]: $intruders cells inside its keep-out"
}

# pins: on the spine edge, on horizontal layers no higher than the top
# layer, and in group order along the edge
set edge_x [expr {$pin_edge eq "east" ? [$die xMax] : [$die xMin]}]
set order {}
foreach group $pin_groups {
  foreach pattern $group {
    lappend order {*}[ports_matching $pattern]
  }
}
set misplaced {}
set previous -1
set out_of_order {}
foreach name $order {
  set bterm [$block findBTerm $name]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend misplaced "$name unplaced"
    continue
  }
  set shape [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [$shape getTechLayer]
  set touches [expr {[$shape xMin] == $edge_x || [$shape xMax] == $edge_x}]
  if {!$touches || [$layer getDirection] ne "HORIZONTAL" || [$layer getRoutingLevel] > [[$tech findLayer $top_layer] getRoutingLevel]} {
    lappend misplaced "$name on [$layer getName] at [expr {[$shape xMin] / double($dbu)}] [expr {[$shape yMin] / double($dbu)}]"
  }
  set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
  if {$y <= $previous} {
    lappend out_of_order $name
  }
  set previous $y
}
verdict [expr {![llength $misplaced]}] "pins: [llength $order] signal pins, [llength $misplaced] off the $pin_edge edge or its layers"
foreach line [lrange $misplaced 0 10] {
  puts "  $line"
}
verdict [expr {![llength $out_of_order]}] "pins: [llength $out_of_order] out of group order"
foreach name [lrange $out_of_order 0 10] {
  puts "  $name"
}

# routing layers of the flow and of every supply shape
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set flow_top [lindex [split $signal_layers -] end]
verdict [expr {[[$tech findLayer $flow_top] getRoutingLevel] <= $top_level}] "routing: signal layers $signal_layers, clock layers $clock_layers, top $top_layer"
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

# scan: no plain flop left, and every scan flop on one of the chains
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

# The next scan flop or scan output of a chain, through the buffers that
# repair puts on the way.
proc next_on_chain {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list flop [$iterm getInst]]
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
set on_chain 0
foreach chain $scan_plan {
  lassign $chain in_port out_port
  set step [next_on_chain [[$block findBTerm $in_port] getNet]]
  set length 0
  while {[lindex $step 0] eq "flop"} {
    incr length
    set step [next_on_chain [[[lindex $step 1] findITerm QN] getNet]]
  }
  set on_chain [expr {$on_chain + $length}]
  verdict [expr {$length > 0 && $step eq [list port $out_port]}] \
    "scan: $length flops from $in_port to [expr {$step eq {} ? "nowhere" : [lindex $step 1]}]"
}
verdict [expr {$on_chain == [llength $scan_flops]}] "scan: $on_chain of [llength $scan_flops] scan flops on a chain"

if {$failures} {
  puts "$failures checks failed"
  exit 1
}
puts "all checks passed"
