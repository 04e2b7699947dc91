# mce_slice clock tree: one tree for clk from the east-edge pin

# Clock wires are estimated on M5, where the tree is routed, instead of the
# platform's average, which is almost three times as resistive.
set_wire_rc -clock -layer M5

# SRAM clock gates
# Each SRAM's gate drives the macro's clock pin alone, a load that an ICGx1
# takes about 140 ps to drive and that repair resizes after the tree, so
# the tree is built and balanced with the gate that repair would choose.
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICGx1_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
      break
    }
  }
}

# The SRAM clocks come from the clock gates in their wrappers, so the macros
# hang on the register tree behind those gates and need no macro tree.
# Dummy loads are left out: the tree builder finds no layout for the inverter
# that it picks for them (CTS-0118).
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 16 \
  -sink_clustering_max_diameter 30 \
  -balance_levels \
  -repair_clock_nets \
  -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Part balancing
# The tree builder makes each gated net's tree apart from the rest, so a
# shallow gated tree reaches its registers ahead of the deep ones. Every
# gate whose registers are early against the latest part gets a chain of
# small buffers ahead of its clock pin, sized from one buffer's measured
# delay.
proc clock_gate_of {inst} {
  set pin [expr {[[$inst getMaster] isBlock] ? "clk" : "CLK"}]
  set net [[$inst findITerm $pin] getNet]
  for {set step 0} {$step < 40 && $net ne "NULL"} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Rising arrival in ps at a clock pin at the slow corner, midway between
# its early and late paths
proc slow_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ slow \S+ clk \^} [$path tag]]} {
        lappend times [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

proc part_arrivals {} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [sta::all_registers -clock_pins] {
    set arrival [slow_arrival $pin]
    if {$arrival eq ""} {
      continue
    }
    set gate [clock_gate_of [sta::sta_to_db_inst [$pin instance]]]
    dict lappend arrivals [expr {$gate eq "" ? "free" : [$gate getName]}] $arrival
  }
  set means {}
  dict for {part values} $arrivals {
    dict set means $part [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

proc delay_chain {name load count} {
  set block [ord::get_db_block]
  set input [$load getNet]
  lassign [[$load getInst] getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set output [odb::dbNet_create $block ${name}_${i}_net]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] ${name}_$i]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $output setSigType CLOCK
    set input $output
  }
  $load disconnect
  $load connect $input
}

set block [ord::get_db_block]
set part_step {}
set chains 0
set target [tcl::mathfunc::max {*}[dict values [part_arrivals]]]
for {set round 0} {$round < 4} {incr round} {
  set means [part_arrivals]
  set changed {}
  dict for {part mean} $means {
    set gap [expr {$target - $mean}]
    set step [expr {[dict exists $part_step $part] ? [dict get $part_step $part] : 20.0}]
    set buffers [expr {int(floor($gap / $step + 0.25))}]
    if {$round == 0} {
      set buffers [expr {min(1, $buffers)}]
    }
    if {$part eq "free" || $buffers < 1} {
      continue
    }
    puts [format "clock: %s %.1f ps, target %.1f ps, step %.1f ps, %d buffers" $part $mean $target $step $buffers]
    delay_chain clock_part_$chains [[$block findInst $part] findITerm CLK] $buffers
    incr chains
    dict set changed $part [list $mean $buffers]
  }
  if {![dict size $changed]} {
    break
  }
  estimate_parasitics -placement
  set after [part_arrivals]
  dict for {part entry} $changed {
    lassign $entry mean buffers
    dict set part_step $part [expr {max(5.0, ([dict get $after $part] - $mean) / $buffers)}]
  }
}

# Single early registers
# A register that the tree builder hangs close to the root, 25 ps or more
# ahead of the mean, gets a buffer of its own in each round.
for {set round 0} {$round < 3} {incr round} {
  sta::worst_slack_cmd max
  set sinks {}
  foreach pin [sta::all_registers -clock_pins] {
    set arrival [slow_arrival $pin]
    if {$arrival ne ""} {
      lappend sinks [list $arrival $pin]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 0}]] / [llength $sinks]}]
  set added 0
  foreach sink $sinks {
    lassign $sink arrival pin
    if {$mean - $arrival < 25.0} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    puts [format "clock: %s %.1f ps, mean %.1f ps, 1 buffer" [$inst getName] $arrival $mean]
    delay_chain clock_part_$chains [$inst findITerm [expr {[[$inst getMaster] isBlock] ? "clk" : "CLK"}]] 1
    incr chains
    incr added
  }
  if {!$added} {
    break
  }
  estimate_parasitics -placement
}

dict for {part mean} [part_arrivals] {
  puts [format "clock: %s mean arrival %.1f ps" $part $mean]
}
detailed_placement
