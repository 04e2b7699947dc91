# tarberon_mce clock trees: clk up the spine to a node at each row of slices,
# which drives the row's two slices and, through a tap of its own, the row's
# spine registers; the south-end registers on a tap among them, fed from the
# arm that feeds rows 0 and 1; pclk to the APB block

set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set clock_net [$block findNet clk]
set dbu [$block getDbUnitsPerMicron]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {[$port_box yMax] + 2 * $dbu}]
set spine_x [expr {[[$block getDieArea] xMax] / 2}]
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# A buffer placed for the legalizer to settle
proc clock_buffer {name master input output x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $output setSigType CLOCK
  return $inst
}

# sinks of clk by branch
set slice_insts {}
foreach inst [instances_of mce_slice] {
  regexp {\[(\d+)\\?\]$} [$inst getName] -> index
  dict set slice_insts $index $inst
}
set branch_sinks {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ne "mce_slice"} {
    set branch [spine_branch [$inst getName]]
    if {$branch eq ""} {
      error "clock: no branch for [$inst getName]"
    }
    dict lappend branch_sinks $branch $iterm
  }
  $iterm disconnect
}

# The trunk runs up the middle of the spine: from the port to the centre
# between rows 1 and 2, two arms to the midpoints of rows 0 and 1 and of rows
# 2 and 3, and a node at each row. Every row node is the same distance from
# the centre. Buffers stand at most h_tree_hop apart, so that the trunk's
# delay is mostly in cells and scales with the corner as the slices' own
# trees do.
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
    clock_buffer ${name}_$i BUFx12f_ASAP7_75t_L $net $output $spine_x \
      [expr {int($y_from + ($y_to - $y_from) * $i / double($hops))}]
    set net $output
  }
  return $net
}

# A tap: one buffer whose net takes a branch's spine sinks
proc clock_tap {name input x y sinks} {
  set output [odb::dbNet_create [ord::get_db_block] ${name}_net]
  clock_buffer $name BUFx12f_ASAP7_75t_L $input $output $x $y
  foreach iterm $sinks {
    $iterm connect $output
  }
  return ${name}_net
}

set root_net [odb::dbNet_create $block clock_root_net]
clock_buffer clock_root BUFx12f_ASAP7_75t_L $clock_net $root_net $spine_x $port_y
set tap_nets {}
set centre_net [clock_line clock_trunk $root_net $port_y $centre_y]
foreach arm {low high} rows {{0 1} {2 3}} {
  set arm_y [expr {([lindex $row_y [lindex $rows 0]] + [lindex $row_y [lindex $rows 1]]) / 2}]
  set arm_net [clock_line clock_arm_$arm $centre_net $centre_y $arm_y]
  foreach row $rows {
    set node_net [clock_line clock_row_$row $arm_net $arm_y [lindex $row_y $row]]
    foreach slice [list [expr {2 * $row}] [expr {2 * $row + 1}]] {
      [[dict get $slice_insts $slice] findITerm clk] connect $node_net
    }
    lappend tap_nets [clock_tap clock_tap_row_$row $node_net $spine_x [lindex $row_y $row] [dict get $branch_sinks row$row]]
  }
  if {$arm eq "low"} {
    set south_feed $arm_net
    set south_feed_y $arm_y
  }
}

# The south end's registers hang on the low arm, as rows 0 and 1 do,
# through a line down to a tap at the middle of their sinks: the same trunk
# and arm as the rows, and a little early against the slices, so that the
# balancing below closes the gap with a short delay chain. The row nodes
# then drive only their slices and their own tap.
set south_y 0.0
foreach iterm [dict get $branch_sinks south] {
  set box [[$iterm getInst] getBBox]
  set south_y [expr {$south_y + ([$box yMin] + [$box yMax]) / 2.0}]
}
set south_y [expr {int($south_y / [llength [dict get $branch_sinks south]])}]
set south_net [clock_line clock_south $south_feed $south_feed_y [expr {$south_y + 2 * $dbu}]]
lappend tap_nets [clock_tap clock_tap_south $south_net $spine_x $south_y [dict get $branch_sinks south]]

# Each tap, each gated net below a gate and pclk get a tree of their own.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -clk_nets [join [concat $tap_nets $gated_nets pclk]] \
  -root_buf BUFx12f_ASAP7_75t_L -buf_list $tree_buffers \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
  -repair_clock_nets -dont_use_dummy_load

# The tree builder may copy a tap (clone_N_NAME) and feed the copy from
# ahead of the branch's delay chain. A copied tap takes its original's
# input, the buffers that fed only the copy go, and the trims below treat
# the copy as part of its tap.
proc tap_copies {tap} {
  set copies {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^clone_\\d+_$tap\$" [$inst getName]]} {
      lappend copies $inst
    }
  }
  return $copies
}
foreach tap [concat clock_tap_south [lmap row {0 1 2 3} {string cat clock_tap_row_ $row}]] {
  set input [[[$block findInst $tap] findITerm A] getNet]
  foreach copy [tap_copies $tap] {
    set feed [[$copy findITerm A] getNet]
    [$copy findITerm A] disconnect
    [$copy findITerm A] connect $input
    set removed 0
    while {$feed ne "NULL" && [llength [$feed getITerms]] == 1 && [llength [$feed getBTerms]] == 0} {
      set driver [[lindex [$feed getITerms] 0] getInst]
      if {![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set next [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $feed
      incr removed
      set feed $next
    }
    puts "clock: [$copy getName] takes the input of $tap, $removed buffers removed"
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

# Mean rising arrival of clk in ps by branch: the spine registers of each
# tap, and each row's slice registers (clock pin plus insertion delay)
proc branch_arrivals {} {
  global slice_insertion
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [sta::all_registers -clock_pins] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ clk [v^]} [$path tag]]} {
      continue
    }
    set arrival [expr {[$path arrival] * 1e12}]
    set inst [$pin instance]
    if {[[$inst cell] name] eq "mce_slice"} {
      regexp {\[(\d+)\\?\]$} [get_full_name $inst] -> index
      dict lappend arrivals slices[expr {$index / 2}] [expr {$arrival + $slice_insertion}]
    } else {
      dict lappend arrivals [spine_branch [get_full_name $inst]] $arrival
    }
  }
  set means {}
  dict for {branch values} $arrivals {
    dict set means $branch [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  set all_slices {}
  foreach row {0 1 2 3} {
    lappend all_slices [dict get $means slices$row]
  }
  dict set means slices [expr {[tcl::mathop::+ {*}$all_slices] / 4.0}]
  return $means
}

# The early side of a branch gets a chain of small buffers ahead of its
# loads: the tap buffer on the spine side, the two slice pins on the other.
proc delay_chain {name loads count first} {
  global dbu
  set block [ord::get_db_block]
  set input [[lindex $loads 0] getNet]
  set box [[lindex $loads 0] getBBox]
  for {set i $first} {$i < $first + $count} {incr i} {
    set output [odb::dbNet_create $block ${name}_${i}_net]
    clock_buffer ${name}_$i BUFx4_ASAP7_75t_L $input $output [$box xMin] [expr {[$box yMin] + $dbu}]
    set input $output
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
}

# Each branch is compared with its target: a row's spine registers with the
# row's slice registers, the south end with the mean of all slices. A
# buffer's delay is measured from the first one, then the rest go in.
proc branch_sides {branch} {
  set block [ord::get_db_block]
  set tap [expr {$branch eq "south" ? "clock_tap_south" : "clock_tap_row_[string range $branch 3 end]"}]
  set tap_pins {}
  foreach inst [concat [$block findInst $tap] [tap_copies $tap]] {
    lappend tap_pins [$inst findITerm A]
  }
  if {$branch eq "south"} {
    return [list slices $tap_pins {}]
  }
  set row [string range $branch 3 end]
  set slice_pins {}
  foreach slice [list [expr {2 * $row}] [expr {2 * $row + 1}]] {
    lappend slice_pins [[dict get $::slice_insts $slice] findITerm clk]
  }
  return [list slices$row $tap_pins $slice_pins]
}

# The tree builder makes each gated net's tree apart from its tap's tree,
# and splits each tap's tree into a part for the gates and a part for the
# registers (the net named after the tap with _regs), so a shallow gated
# tree reaches its registers before a deep one. Within each branch, every
# part (a gate's registers, or the registers on the tap itself) that is
# early against the branch's latest part gets a delay chain ahead of its
# root, measured with one buffer first, as the branches are below.

# The gate that a register hangs below, or "" for one on its tap's tree
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set step 0} {$step < 40 && $net ne "NULL"} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [regexp {^(clone_\d+_)?clock_tap_} [$driver getName]]} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Mean rising arrival in ps of each part of each branch: {branch {part mean}}
proc part_arrivals {} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [sta::all_registers -clock_pins] {
    set inst [$pin instance]
    if {[[$inst cell] name] eq "mce_slice"} {
      continue
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ clk [v^]} [$path tag]]} {
      continue
    }
    set db_inst [sta::sta_to_db_inst $inst]
    set branch [spine_branch [$db_inst getName]]
    if {$branch eq ""} {
      continue
    }
    set gate [clock_gate_of $db_inst]
    set part [expr {$gate eq "" ? "free" : [$gate getName]}]
    dict lappend arrivals [list $branch $part] [expr {[$path arrival] * 1e12}]
  }
  set means {}
  dict for {key values} $arrivals {
    dict set means {*}$key [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

# Whether a load of a tap net clocks the tap's own registers: a latch or
# register (not a gate) on the net, the _regs tree's root, or a delay chain
# of an earlier round that leads to either
proc clocks_free_part {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isSequential] && ![string match ICG* $master]} {
    return 1
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [set net [$output getNet]] eq "NULL"} {
    return 0
  }
  if {[string match *_regs [$net getName]]} {
    return 1
  }
  if {[string match clock_part_* [$inst getName]]} {
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [clocks_free_part $load]} {
        return 1
      }
    }
  }
  return 0
}

# Root of a part: the gate's clock pin, or the loads of the tap net that
# clock the tap's own registers
proc part_loads {branch part} {
  set block [ord::get_db_block]
  if {$part ne "free"} {
    return [list [[$block findInst $part] findITerm CLK]]
  }
  set tap [expr {$branch eq "south" ? "clock_tap_south" : "clock_tap_row_[string range $branch 3 end]"}]
  set loads {}
  foreach inst [concat [$block findInst $tap] [tap_copies $tap]] {
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [clocks_free_part $iterm]} {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

set part_step {}
set chains 0
for {set round 0} {$round < 3} {incr round} {
  set means [part_arrivals]
  set changed {}
  dict for {branch parts} $means {
    set latest [tcl::mathfunc::max {*}[dict values $parts]]
    dict for {part mean} $parts {
      set gap [expr {$latest - $mean}]
      set step [expr {[dict exists $part_step "$branch $part"] ? [dict get $part_step "$branch $part"] : 15.0}]
      set buffers [expr {$round == 0 ? 1 : int(round($gap / $step))}]
      set loads [part_loads $branch $part]
      if {$gap < 8.0 || $buffers == 0 || ![llength $loads]} {
        continue
      }
      puts [format "clock: %s %s %.1f ps, latest %.1f ps, %d buffers" $branch $part $mean $latest $buffers]
      delay_chain clock_part_$chains $loads $buffers 0
      incr chains
      dict set changed [list $branch $part] [list $mean $buffers]
    }
  }
  if {![dict size $changed]} {
    break
  }
  estimate_parasitics -placement
  set after [part_arrivals]
  dict for {key entry} $changed {
    lassign $entry mean buffers
    set moved [expr {[dict get $after {*}$key] - $mean}]
    dict set part_step [join $key] [expr {max(5.0, $moved / $buffers)}]
  }
}

set chain_count {}
set step {}
foreach branch {south row0 row1 row2 row3} {
  dict set chain_count $branch 0
  dict set step $branch 15.0
}
for {set round 0} {$round < 3} {incr round} {
  set means [branch_arrivals]
  set changed 0
  foreach branch {south row0 row1 row2 row3} {
    lassign [branch_sides $branch] target spine_loads slice_loads
    set gap [expr {[dict get $means $target] - [dict get $means $branch]}]
    set buffers [expr {$round == 0 ? 1 : int(round(abs($gap) / [dict get $step $branch]))}]
    puts [format "clock: %s %.1f ps, target %.1f ps, %d buffers" $branch [dict get $means $branch] [dict get $means $target] $buffers]
    if {abs($gap) < 5.0 || $buffers == 0 || ($gap < 0 && $branch eq "south")} {
      continue
    }
    set loads [expr {$gap > 0 ? $spine_loads : $slice_loads}]
    delay_chain clock_delay_$branch $loads $buffers [dict get $chain_count $branch]
    dict incr chain_count $branch $buffers
    dict set before $branch [expr {$gap > 0 ? [dict get $means $branch] : [dict get $means $target]}]
    dict set added $branch $buffers
    incr changed
  }
  if {!$changed} {
    break
  }
  estimate_parasitics -placement
  set after [branch_arrivals]
  dict for {branch buffers} $added {
    lassign [branch_sides $branch] target
    set moved [expr {abs([dict get $after $branch] - [dict get $means $branch]) + abs([dict get $after $target] - [dict get $means $target])}]
    dict set step $branch [expr {max(5.0, $moved / $buffers)}]
  }
  set added {}
}
set means [branch_arrivals]
dict for {branch mean} $means {
  puts [format "clock: %s mean arrival %.1f ps" $branch $mean]
}
detailed_placement
