# tarberon_mce scan chains by clock branch, in place of the library's
# stitch_scan_chains

# The clock sink that the tree builder sees for a flop: the flop itself, or
# the clock gate that it hangs below.
proc clock_sink {inst} {
  set sink $inst
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set sink $driver
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  return $sink
}

# Flops in serpentine over bands of the core, each synchronizer's second
# stage right after its first
proc serpentine {insts band_dbu} {
  set entries {}
  set seconds {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band_dbu}]
    lappend entries [list $row [expr {$row % 2 ? -$x : $x}] $inst]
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
      set second [dict get $seconds $inst]
      if {$second ni $insts} {
        error "scan: [$second getName] is on another branch than its first stage [$inst getName]"
      }
      lappend ordered $second
    }
  }
  return $ordered
}

# A negative-level latch after the last flop of a branch, on that flop's clock
# net, so that the next branch samples the bit half a cycle later. Its name
# extends the launching flop's, so that spine_branch gives it the flop's
# branch when the clock tree sorts the sinks of clk. It stands beside the
# launching flop or slice pin, so that its clock net stays with that
# branch's other sinks. The hop into the latch has a whole cycle and the hop
# out of it to the receiver half of one; the functional mode times both,
# since the scan flops' checks on SI do not depend on scan enable.
proc lockup_latch {launcher branch data receiver} {
  set block [ord::get_db_block]
  set name "[$launcher getName]_scan_lockup"
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::lockup_latch] $name]
  set clock_pin [expr {[[$launcher getMaster] isBlock] ? "clk" : "CLK"}]
  set clock [[$launcher findITerm $clock_pin] getNet]
  [$latch findITerm CLK] connect $clock
  [$latch findITerm D] connect $data
  set output [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $output
  if {[[$launcher getMaster] isBlock]} {
    set pin_box ""
    foreach iterm [$data getITerms] {
      if {[$iterm getInst] eq $launcher} {
        set pin_box [$iterm getBBox]
      }
    }
    if {$pin_box eq ""} {
      error "scan: $name's data does not come from [$launcher getName]"
    }
    set x [$pin_box xMin]
    set y [$pin_box yMin]
  } else {
    lassign [$launcher getLocation] x y
  }
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  if {[llength [$clock getBTerms]] && [spine_branch $name] ne $branch} {
    error "scan: spine_branch puts $name on \"[spine_branch $name]\", not on its launching branch $branch"
  }
  return $output
}

# Scan enable to every scan flop, then chains by the plan, a list of {scan
# input, scan output, clock port, blocks, branches}. A chain takes a share of
# each listed branch's flops in turn, in serpentine order within the branch,
# and then the scan chains of its blocks. Shares are dealt so that the chains
# of a clock carry about equal numbers of flops; the blocks are taken as
# equal. A chain with no branches takes an equal share of all its clock's
# flops. SDFH has only QN, so chains invert at every flop.
proc stitch_scan_chains {enable_port plan band} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band_dbu [expr {int($band * $dbu)}]

  # scan enable, behind its port buffer
  set enable [[$block findBTerm $enable_port] getNet]
  set loads [$enable getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set enable [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      [$inst findITerm SE] connect $enable
    }
  }

  # clocks whose chains go by branch
  set by_branch {}
  foreach chain $plan {
    if {[llength [lindex $chain 4]]} {
      dict set by_branch [lindex $chain 2] 1
    }
  }

  # flops by clock and branch
  set groups {}
  set unknown {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [clock_root $inst]
    set branch ""
    if {[dict exists $by_branch $clock]} {
      set branch [spine_branch [[clock_sink $inst] getName]]
      if {$branch eq ""} {
        lappend unknown [$inst getName]
        continue
      }
    }
    dict lappend groups "$clock $branch" $inst
  }
  if {[llength $unknown]} {
    error "scan: spine_branch gives no branch for [llength $unknown] flops, first [lindex $unknown 0]"
  }

  # the chains that visit each group
  set visitors {}
  set index 0
  foreach chain $plan {
    lassign $chain in_port out_port clock blocks branches
    if {![llength $branches]} {
      set branches {""}
    }
    foreach branch $branches {
      dict lappend visitors "$clock $branch" $index
    }
    incr index
  }
  dict for {group insts} $groups {
    if {![dict exists $visitors $group]} {
      error "scan: no chain takes the [llength $insts] flops of [string trim $group], first [[lindex $insts 0] getName]"
    }
  }

  # Shares, groups with fewest chains first, each flop to the shortest
  # visiting chain
  set lengths [lrepeat [llength $plan] 0]
  set order {}
  dict for {group chains} $visitors {
    lappend order [list [llength $chains] $group]
  }
  set shares {}
  foreach entry [lsort -integer -index 0 $order] {
    set group [lindex $entry 1]
    set count [expr {[dict exists $groups $group] ? [llength [dict get $groups $group]] : 0}]
    set counts {}
    foreach chain [dict get $visitors $group] {
      dict set counts $chain 0
    }
    for {set i 0} {$i < $count} {incr i} {
      set shortest ""
      foreach chain [dict get $visitors $group] {
        if {$shortest eq "" || [lindex $lengths $chain] < [lindex $lengths $shortest]} {
          set shortest $chain
        }
      }
      lset lengths $shortest [expr {[lindex $lengths $shortest] + 1}]
      dict incr counts $shortest
    }
    dict set shares $group $counts
  }

  # cut each group's order into its shares, no share ending on a first stage
  set parts {}
  dict for {group counts} $shares {
    set ordered [expr {[dict exists $groups $group] ? [serpentine [dict get $groups $group] $band_dbu] : {}}]
    set start 0
    dict for {chain count} $counts {
      set end [expr {min($start + $count, [llength $ordered])}]
      if {$end > $start && $end < [llength $ordered] && [string match *first_stage* [[lindex $ordered [expr {$end - 1}]] getName]]} {
        incr end
      }
      dict set parts $chain $group [lrange $ordered $start [expr {$end - 1}]]
      set start $end
    }
  }

  set buffer [[ord::get_db] findMaster $::port_buffer]
  set index 0
  foreach chain $plan {
    lassign $chain in_port out_port clock blocks branches
    if {![llength $branches]} {
      set branches {""}
    }
    set previous [scan_input_net $in_port $buffer]
    set launcher ""
    set launch_branch ""
    set latches 0
    set counts {}

    # flops, branch by branch, with a lockup latch at each change
    foreach branch $branches {
      set members [dict get $parts $index "$clock $branch"]
      foreach inst $members {
        if {$launcher ne "" && $branch ne $launch_branch} {
          set previous [lockup_latch $launcher $launch_branch $previous $inst]
          incr latches
        }
        set si [$inst findITerm SI]
        detach $si
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$inst getName].scan_qn"]
          [$inst findITerm QN] connect $previous
        }
        set launcher $inst
        set launch_branch $branch
      }
      lappend counts "[string trim "$clock $branch"] [llength $members]"
    }

    # through the chains of each block, a clock branch of its own
    foreach name $blocks {
      set inst ""
      foreach candidate [$block getInsts] {
        if {[string map {\\ ""} [$candidate getName]] eq $name} {
          set inst $candidate
        }
      }
      if {$launcher ne ""} {
        set previous [lockup_latch $launcher $launch_branch $previous $inst]
        incr latches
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
      set launcher $inst
      set launch_branch $name
      lappend counts "$name $bit chains"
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
    puts "scan: chain $in_port: [join $counts {, }]; $latches lockup latches"
    incr index
  }
}
