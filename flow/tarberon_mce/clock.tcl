# tarberon_mce clock trees: clk up the spine to its registers and gates, a
# branch of its own to the eight slice clock pins, and pclk to the APB block

set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set clock_net [$block findNet clk]
set dbu [$block getDbUnitsPerMicron]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {[$port_box yMax] + 2 * $dbu}]
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# A buffer placed near the clock port, for the legalizer to settle
proc port_buffer {name master input output x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# The slice clock pins leave the port net while the spine's tree is built,
# since the tree builder would balance the spine's registers against the
# slices' longest internal path and pad every branch to it.
set slice_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "mce_slice"} {
    lappend slice_pins $iterm
    $iterm disconnect
  }
}

clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $tree_buffers \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
  -repair_clock_nets -dont_use_dummy_load

# The slices' branch is an H-tree up the middle of the spine: a trunk from the
# port to the centre between rows 1 and 2, two arms to the midpoints of rows
# 0 and 1 and of rows 2 and 3, and a buffer at each row that drives its two
# slices. Every slice pin is the same distance from the centre, so all eight
# placements see one arrival. Buffers stand at most h_tree_hop apart, so
# that the branch's delay is mostly in cells, like the spine's own tree, and
# scales with the corner as that tree does.
set spine_x [expr {[[$block getDieArea] xMax] / 2}]
set slice_insts {}
foreach inst [instances_of mce_slice] {
  regexp {\[(\d+)\\?\]$} [$inst getName] -> index
  dict set slice_insts $index $inst
}
set row_y {}
foreach row {0 1 2 3} {
  set box [[[dict get $slice_insts [expr {2 * $row}]] findITerm clk] getBBox]
  lappend row_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set centre_y [expr {([lindex $row_y 1] + [lindex $row_y 2]) / 2}]

# Buffers named NAME_1 to NAME_n on the spine's middle from y_from to y_to,
# evenly spaced and the last at y_to; returns the net of the last.
proc clock_line {name input y_from y_to} {
  global block spine_x dbu h_tree_hop
  set hops [expr {max(1, int(ceil(abs($y_to - $y_from) / ($h_tree_hop * $dbu))))}]
  set net $input
  for {set i 1} {$i <= $hops} {incr i} {
    set output [odb::dbNet_create $block ${name}_${i}_net]
    port_buffer ${name}_$i BUFx12f_ASAP7_75t_L $net $output $spine_x \
      [expr {int($y_from + ($y_to - $y_from) * $i / double($hops))}]
    set net $output
  }
  return $net
}

set root_net [odb::dbNet_create $block slice_clock_root_net]
port_buffer slice_clock_root BUFx12f_ASAP7_75t_L $clock_net $root_net $spine_x $port_y
set centre_net [clock_line slice_clock_trunk $root_net $port_y $centre_y]
foreach arm {low high} rows {{0 1} {2 3}} {
  set arm_y [expr {([lindex $row_y [lindex $rows 0]] + [lindex $row_y [lindex $rows 1]]) / 2}]
  set arm_net [clock_line slice_clock_$arm $centre_net $centre_y $arm_y]
  foreach row $rows {
    set row_net [clock_line slice_clock_row_$row $arm_net $arm_y [lindex $row_y $row]]
    foreach slice [list [expr {2 * $row}] [expr {2 * $row + 1}]] {
      [[dict get $slice_insts $slice] findITerm clk] connect $row_net
    }
  }
}
foreach net [$block getNets] {
  if {[string match slice_clock_* [$net getName]]} {
    $net setSigType CLOCK
  }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Slice insertion delay at the slow corner, the mean of the shortest and
# longest clock path inside the slice, from its Liberty
set lib_file [open [dict get $block_views mce_slice]/mce_slice_slow.lib]
set lib_text [read $lib_file]
close $lib_file
regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $lib_text -> slice_min
regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $lib_text -> slice_max
set slice_insertion [expr {($slice_min + $slice_max) / 2.0}]

# Mean rising arrival of clk, in ps, at the spine's registers and at the
# slices' registers (clock pin plus insertion delay)
proc clock_arrivals {slice_insertion} {
  sta::worst_slack_cmd max
  set spine {}
  set slices {}
  foreach pin [sta::all_registers -clock_pins] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ clk [v^]} [$path tag]]} {
      continue
    }
    set arrival [expr {[$path arrival] * 1e12}]
    if {[[[$pin instance] cell] name] eq "mce_slice"} {
      lappend slices [expr {$arrival + $slice_insertion}]
    } else {
      lappend spine $arrival
    }
  }
  set mean_spine [expr {[tcl::mathop::+ {*}$spine] / [llength $spine]}]
  set mean_slices [expr {[tcl::mathop::+ {*}$slices] / [llength $slices]}]
  puts [format "clock: spine registers %.1f ps, slice registers %.1f ps, slice insertion %.1f ps" \
    $mean_spine $mean_slices $slice_insertion]
  return [list $mean_spine $mean_slices]
}

# The branch that arrives early gets a chain of small buffers at the port:
# one first, to measure a buffer's delay in place, then the rest.
proc trim_branch {early count first} {
  set block [ord::get_db_block]
  set entry [[$block findInst slice_clock_root] findITerm A]
  set net [$entry getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && (($iterm eq $entry) == ($early eq "slices"))} {
      lappend loads $iterm
    }
  }
  set input $net
  for {set i $first} {$i < $first + $count} {incr i} {
    set output [odb::dbNet_create $block clock_trim_$i]
    $output setSigType CLOCK
    port_buffer clock_trim_buffer_$i BUFx4_ASAP7_75t_L $input $output $::port_x [expr {$::port_y + [$block getDbUnitsPerMicron]}]
    set input $output
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  estimate_parasitics -placement
}

# The chain also lightens the port net, which speeds up the other branch a
# little, so a buffer's delay is read from the early side alone and the gap
# is measured again after each round.
set trim_count 0
set step 25.0
for {set round 0} {$round < 3} {incr round} {
  lassign [clock_arrivals $slice_insertion] mean_spine mean_slices
  set early [expr {$mean_spine < $mean_slices ? "spine" : "slices"}]
  set gap [expr {abs($mean_spine - $mean_slices)}]
  set buffers [expr {$round == 0 ? 1 : int(round($gap / $step))}]
  puts "clock: $early early by [format %.1f $gap] ps, $buffers trim buffers"
  if {$gap < 10.0 || $buffers == 0} {
    break
  }
  set before [expr {$early eq "spine" ? $mean_spine : $mean_slices}]
  trim_branch $early $buffers $trim_count
  incr trim_count $buffers
  lassign [clock_arrivals $slice_insertion] mean_spine mean_slices
  set after [expr {$early eq "spine" ? $mean_spine : $mean_slices}]
  set step [expr {max(5.0, ($after - $before) / $buffers)}]
}
detailed_placement
