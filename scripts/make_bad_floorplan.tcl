# Placed level with one fault for each floorplan and scan verdict (openroad, with LEVEL set)
source flow/asap7.tcl
source flow/lib/flow.tcl
source flow/$::env(LEVEL)/setup.tcl

read_db $build/4_place.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc instance {name} {
  set inst [[ord::get_db_block] findInst [find_instance $name]]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

# An instance moved by dx and dy (dbu), turned to the given orientation in
# place, with its placement status kept. The corner is read first, because
# the box follows the instance.
proc move {inst dx dy {orientation ""}} {
  set box [$inst getBBox]
  set x [expr {[$box xMin] + $dx}]
  set y [expr {[$box yMin] + $dy}]
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  if {$orientation ne ""} {
    $inst setOrient $orientation
  }
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}

# Every shape of a port moved by dx and dy (dbu).
proc move_port {name dx dy} {
  set bterm [[ord::get_db_block] findBTerm $name]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      set corners [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
      odb::dbBox_destroy $box
      odb::dbBox_create $pin $layer {*}$corners
    }
  }
}

proc set_die {x_min y_min x_max y_max} {
  set area [odb::Rect]
  $area init $x_min $y_min $x_max $y_max
  [ord::get_db_block] setDieArea $area
}

# a cell moved to 0.5 um above a macro's north edge, inside its keep-out
proc intrude {macro} {
  set box [$macro getBBox]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock] && [string match BUF* $name]} {
      break
    }
  }
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] + [um 0.5]}]
}

# one routing level above the level's own in the stored settings
$block setMaxRoutingLayer [expr {[$block getMaxRoutingLayer] + 1}]

if {$design eq "mce_slice"} {
  # path buffer 0 turned with its pins toward the die edge
  move [instance *u_path0.u_macro] 0 0 R0

  # die 0.1 um wider to the west and 0.1 um taller to the north, off the
  # width step and the rows
  set_die [expr {[$die xMin] - [um 0.1]}] [$die yMin] [$die xMax] [expr {[$die yMax] + [um 0.1]}]
  set die [$block getDieArea]

  # clock pin moved to the north edge, which also puts it out of group order
  foreach pin [[$block findBTerm clk] getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      set width [expr {[$box yMax] - [$box yMin]}]
      set length [expr {[$box xMax] - [$box xMin]}]
      odb::dbBox_destroy $box
      set x [expr {([$die xMin] + [$die xMax]) / 2}]
      odb::dbBox_create $pin $layer $x [expr {[$die yMax] - $length}] [expr {$x + $width}] [$die yMax]
    }
  }

  # first port 10 nm off its track
  move_port [lindex [ports_matching [lindex $pin_groups 0 0]] 0] 0 10

  # core cut to its lower 70%, past the utilization limit
  set core [$block getCoreArea]
  set cut [odb::Rect]
  $cut init [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + round(0.7 * [$core dy])}]
  $block setCoreArea $cut

  intrude [instance *u_path1.u_macro]

  # an M7 strap on the supply
  set swire [lindex [[$block findNet VDD] getSWires] 0]
  odb::dbSBox_create $swire [$tech findLayer M7] [um 10] [$die yMin] [um 12] [$die yMax] STRIPE

  # chain 2 cut at its first flop, behind the port buffer
  set nets [list [[$block findBTerm {scan_in[2]}] getNet]]
  set cut 0
  while {[llength $nets] && !$cut} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        $iterm disconnect
        set cut 1
      } elseif {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  if {!$cut} {
    error "no flop found on chain 2"
  }
} else {
  set slice_names {}
  foreach slice [instances_of mce_slice] {
    dict set slice_names [string map {\\ {}} [$slice getName]] $slice
  }

  # u_slice[1] 12 um east of the spine in a die 12 um wider, and the die
  # stretched north to an aspect of 2.2
  set width [expr {[$die dx] + [um 12]}]
  set_die [$die xMin] [$die yMin] [expr {[$die xMin] + $width}] [expr {[$die yMin] + round(2.2 * $width)}]
  move [dict get $slice_names {u_slice[1]}] [um 12] 0

  # u_slice[2] 4.8 um north, 25 steps of 0.192 um, so its channel to
  # u_slice[0] is 10.56 um
  move [dict get $slice_names {u_slice[2]}] 0 [um 4.8]

  # u_slice[3] 0.1 um north, off the tracks and the row pitch
  move [dict get $slice_names {u_slice[3]}] 0 [um 0.1]

  # u_slice[7] unmirrored, its pins away from the spine
  move [dict get $slice_names {u_slice[7]}] 0 0 R0

  intrude [dict get $slice_names {u_slice[6]}]

  # A job port moved onto a track 100 um from the die's west edge, under the
  # west column. The clock port moved 0.5 um off the south edge, and a result
  # port 10 nm off its track.
  set name [lindex [ports_matching [lindex $pin_groups 0 0]] 0]
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  set tracks [[$block findTrackGrid [$box getTechLayer]] getGridX]
  set target [expr {[$die xMin] + [um 100]}]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  move_port $name [expr {$best - ([$box xMin] + [$box xMax]) / 2}] 0
  move_port clk 0 [um 0.5]
  move_port [lindex [ports_matching [lindex $pin_groups 2 0]] 0] 10 0

  # chain 5 cut inside u_slice[5]
  [[dict get $slice_names {u_slice[5]}] findITerm {scan_in[2]}] disconnect

  # chain 3's lockup latch ahead of u_slice[3] taken out, its loads moved to
  # its data net
  set driver [[dict get $slice_names {u_slice[3]}] findITerm {scan_in[0]}]
  while {[string match BUF* [[[$driver getInst] getMaster] getName]] || [$driver isInputSignal]} {
    if {[$driver isInputSignal]} {
      set net [$driver getNet]
    } else {
      set net [[[$driver getInst] findITerm A] getNet]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
  }
  set latch [$driver getInst]
  if {![string match DLL* [[$latch getMaster] getName]]} {
    error "no lockup latch ahead of u_slice\[3\]"
  }
  set data [[$latch findITerm D] getNet]
  foreach iterm [[$driver getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $data
    }
  }
  odb::dbInst_destroy $latch
}

write_db $build/bad_floorplan.odb
