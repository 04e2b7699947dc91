# Scan insertion by odb. The kit's scan_replace crashes on ASAP7, and its
# chain stitching takes no account of QN-only scan flops.

# Each DFFHQN becomes the SDFH of the same drive, keeping its name and nets.
# SE and SI stay open until stitching, because a scan enable net with
# thousands of loads made the repair inside timing-driven global placement
# take three times as long.
proc swap_scan_flops {} {
  global scan_swap
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(DFFHQNx\d)(_ASAP7_75t_\w+)$} [$master getName] -> plain suffix]} {
      continue
    }
    set scan_master [$db findMaster [dict get $scan_swap $plain]$suffix]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped"
}

# The clock port that a flop's clock pin comes from, through clock gates and
# buffers.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return ""
}

# Takes a pin off its net, and removes the net and the tie cell or buffer
# that drove it when nothing else is left on it.
proc detach {term} {
  set net [$term getNet]
  $term disconnect
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1} {
    set driver [[lindex $iterms 0] getInst]
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $driver
    } elseif {[string match BUF* $master]} {
      detach [$driver findITerm A]
      odb::dbInst_destroy $driver
    } else {
      return
    }
    set iterms {}
  }
  if {![llength $iterms]} {
    odb::dbNet_destroy $net
  }
}

# The flop that a synchronizer's first stage feeds, directly or through
# inverters and buffers. Timing-driven global placement keeps the buffers
# that it inserts, so there can be more than one.
proc second_stage {first} {
  set nets [list [[$first findITerm QN] getNet]]
  for {set index 0} {$index < [llength $nets] && $index < 8} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        return [$iterm getInst]
      }
    }
  }
  error "no second stage after [$first getName]"
}

# The net after a scan input port's own buffer. The RTL leaves scan inputs
# unconnected, so buffer_ports skips them.
proc scan_input_net {in_port buffer} {
  set block [ord::get_db_block]
  set port [$block findBTerm $in_port]
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block $in_port]
    $port connect $port_net
  }
  regexp {\[(\d+)\]} $in_port -> bit
  set net [odb::dbNet_create $block "scan_in_chain$bit"]
  set driver [odb::dbInst_create $block $buffer "scan_in_buffer$bit"]
  [$driver findITerm A] connect $port_net
  [$driver findITerm Y] connect $net
  set pin_box [$port getBBox]
  $driver setLocation [$pin_box xMin] [$pin_box yMin]
  $driver setPlacementStatus PLACED
  return $net
}

# Scan enable to every scan flop, then chains by the plan, a list of {scan
# input, scan output, clock port, blocks}.
# The flops of each clock are ordered in serpentine over bands of the core and
# split equally among that clock's chains; a chain then passes through the
# scan chains of its blocks in turn. SDFH has only QN, so chains invert at
# every flop. A synchronizer's first stage is followed by its own second
# stage, so that it feeds no other flop.
proc stitch_scan_chains {enable_port plan band} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band_dbu [expr {int($band * $dbu)}]

  set enable [[$block findBTerm $enable_port] getNet]
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      [$inst findITerm SE] connect $enable
    }
  }

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set location [$inst getLocation]
      set row [expr {[lindex $location 1] / $band_dbu}]
      set x [lindex $location 0]
      dict lappend flops [clock_root $inst] [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
  }

  # order, with each second stage right after its first
  set parts {}
  dict for {clock entries} $flops {
    set seconds {}
    foreach entry $entries {
      set inst [lindex $entry 2]
      if {[string match *first_stage* [$inst getName]]} {
        dict set seconds $inst [second_stage $inst]
      }
    }
    set followers [dict values $seconds]
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $entries]] {
      set inst [lindex $entry 2]
      if {$inst in $followers} {
        continue
      }
      lappend ordered $inst
      if {[dict exists $seconds $inst]} {
        lappend ordered [dict get $seconds $inst]
      }
    }

    # equal parts for the clock's chains, no part ending on a first stage
    set chains [llength [lsearch -all -index 2 $plan $clock]]
    set bounds {0}
    for {set part 1} {$part <= $chains} {incr part} {
      set bound [expr {$part * [llength $ordered] / $chains}]
      if {$bound < [llength $ordered] && [string match *first_stage* [[lindex $ordered [expr {$bound - 1}]] getName]]} {
        incr bound
      }
      lappend bounds $bound
    }
    dict set parts $clock [list $ordered $bounds]
  }

  set buffer [[ord::get_db] findMaster $::port_buffer]
  set used {}
  foreach chain $plan {
    lassign $chain in_port out_port clock blocks
    lassign [dict get $parts $clock] ordered bounds
    dict incr used $clock
    set index [dict get $used $clock]
    set members [lrange $ordered [lindex $bounds [expr {$index - 1}]] [expr {[lindex $bounds $index] - 1}]]

    set previous [scan_input_net $in_port $buffer]
    foreach inst $members {
      set si [$inst findITerm SI]
      detach $si
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName].scan_qn"]
        [$inst findITerm QN] connect $previous
      }
    }

    # through the chains of each block
    foreach name $blocks {
      set inst ""
      foreach candidate [$block getInsts] {
        if {[string map {\\ ""} [$candidate getName]] eq $name} {
          set inst $candidate
        }
      }
      set bit 0
      while {[set si [$inst findITerm "scan_in\[$bit\]"]] ne "NULL"} {
        detach $si
        $si connect $previous
        set so [$inst findITerm "scan_out\[$bit\]"]
        set previous [$so getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$inst getName].scan_out_$bit"]
          $so connect $previous
        }
        incr bit
      }
    }

    # to the scan output port through a buffer of its own
    set port [$block findBTerm $out_port]
    detach $port
    regexp {\[(\d+)\]} $out_port -> bit
    set net [odb::dbNet_create $block "scan_out_chain$bit"]
    $port connect $net
    set driver [odb::dbInst_create $block $buffer "scan_out_buffer$bit"]
    [$driver findITerm A] connect $previous
    [$driver findITerm Y] connect $net
    set pin_box [$port getBBox]
    $driver setLocation [$pin_box xMin] [$pin_box yMin]
    $driver setPlacementStatus PLACED
    puts "scan: chain $in_port has [llength $members] flops and [llength $blocks] blocks"
  }
}
