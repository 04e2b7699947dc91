# Threshold swap on the routed ECO database: the combinational cells on the
# paths with less setup slack at the slow corner than the level's swap margin, on the
# ECO's extracted parasitics, take the SLVT cell of the same function and
# drive. The ECO stage repairs on global-route estimates for the nets that it
# changes, and its detailed routes can leave a few paths short; a swap moves
# no cell and no wire, so the routes and parasitics stand as extracted, and
# the level's wire check compares the two databases net by net.
source flow/asap7.tcl
source flow/lib/flow.tcl
source flow/$::env(LEVEL)/setup.tcl

if {![info exists swap_margin]} {
  set swap_margin 0
}
if {![info exists swap_rounds]} {
  set swap_rounds 4
}

set ::clock_tree_built 1
open_stage 7_eco {slow fast}
foreach corner {slow fast} {
  read_spef -corner $corner $build/7_eco.spef
}
read_sdc $::flow_sdc

proc report_swap_figures {label} {
  foreach corner {slow fast} {
    puts [format "swap: %s, %s corner: setup %.1f ps, hold %.1f ps" $label $corner \
      [expr {1e12 * [sta::time_ui_sta [sta::worst_slack -corner $corner -max]]}] \
      [expr {1e12 * [sta::time_ui_sta [sta::worst_slack -corner $corner -min]]}]]
  }
  puts "swap: $label, [sta::endpoint_violation_count max] setup and\
    [sta::endpoint_violation_count min] hold endpoints missed"
}

# Pin shapes of a master, by pin name, so that two masters compare as one
# footprint only if every pin lies where the other's does.
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set shapes [$mterm getName] [lsort $boxes]
  }
  return [lsort -stride 2 -index 0 $shapes]
}

# The SLVT master with the footprint of the given one, or NULL with a reason
proc slvt_master {master} {
  if {![regexp {^(.+_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} {
    return [list NULL "not an LVT or RVT cell"]
  }
  set other [[ord::get_db] findMaster ${stem}SL]
  if {$other eq "NULL"} {
    return [list NULL "no ${stem}SL"]
  }
  if {[$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]
      || [pin_shapes $other] ne [pin_shapes $master]} {
    return [list NULL "${stem}SL has another footprint"]
  }
  return [list $other ""]
}

report_swap_figures before
set margin [sta::time_sta_ui [expr {$swap_margin * 1e-12}]]
set swapped {}
set refused {}
for {set round 1} {$round <= $swap_rounds} {incr round} {
  set ends [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $margin]
  set todo {}
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [dict exists $todo [$inst getName]]} {
        continue
      }
      lassign [slvt_master $master] other reason
      if {$other eq "NULL"} {
        dict set refused [$inst getName] $reason
        continue
      }
      dict set todo [$inst getName] $other
    }
  }
  puts "swap: round $round, [llength $ends] endpoints within $swap_margin ps, [dict size $todo] cells to swap"
  if {![dict size $todo]} {
    break
  }
  dict for {name other} $todo {
    set inst [[ord::get_db_block] findInst $name]
    dict set swapped $name [list [[$inst getMaster] getName] [$other getName]]
    replace_cell [get_cells $name] [$other getName]
  }
  report_swap_figures "round $round"
}

set file [open $build/7_swap_cells.txt w]
dict for {name masters} $swapped {
  puts $file "$name [join $masters { }]"
}
close $file
dict for {name reason} $refused {
  if {![dict exists $swapped $name]} {
    puts "swap: $name kept: $reason"
  }
}
puts "swap: [dict size $swapped] cells swapped, listed in $build/7_swap_cells.txt"
report_swap_figures after

# A swap makes a cell faster, so a hold miss that it opens is a miss of this
# stage, and so is a setup miss that it leaves.
if {[sta::worst_slack -corner fast -min] < 0 || [sta::worst_slack -corner slow -min] < 0} {
  error "swap: a hold miss after the swaps"
}
if {[sta::worst_slack -corner slow -max] < 0} {
  error "swap: setup still missed after $swap_rounds rounds"
}
save_stage 7_swap
