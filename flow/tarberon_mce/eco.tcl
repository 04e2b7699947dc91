# tarberon_mce ECO edits on extracted parasitics

# Repairs see estimates from the global routes for the nets that they change
# and the extracted parasitics for every other net; the global router takes
# its routes from the guides in the database.
estimate_parasitics -global_routing
read_extracted_parasitics 6_2_route
global_route -start_incremental

# Copies of cells (clone_N_NAME) whose input has no net, or a net that
# nothing drives, take the net of the same pin of the cell that was copied.
# The tree builder's copies of clock gates have their own place in the tree
# and stay as they are. These edits come after the global router's
# incremental mode has opened, so that it routes the nets that they change.
set block [ord::get_db_block]
proc net_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return 1
    }
  }
  return 0
}
foreach inst [$block getInsts] {
  if {![regexp {^clone_\d+_(.+)$} [$inst getName] -> original_name]
      || [set original [$block findInst $original_name]] eq "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || ([$iterm getNet] ne "NULL" && [net_driven [$iterm getNet]])} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [[$original findITerm $pin] getNet]
    if {$net eq "NULL"} {
      error "eco: $original_name/$pin has no net for its copy"
    }
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
    puts "eco: [$inst getName]/$pin joined [$net getName], as on $original_name"
  }
}

# A database from before global placement inserted test_mode's port buffer
# has none, so it is put back here.
set port_loads [[[[ord::get_db_block] findBTerm test_mode] getNet] getITerms]
if {[llength $port_loads] != 1 || ![string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  insert_buffer -net test_mode -buffer_cell BUFx4_ASAP7_75t_L -buffer_name test_mode_port_buffer
}

# New nets are judged on global-route estimates, which the detailed routes
# can exceed: repair leaves a margin on slew, capacitance and setup, and
# electrical repair runs again after the setup repair's changes. Setup
# repair keeps the buffers that hold repair put on the input ports, whose
# hold needs them at the fast corner.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_gate_cloning -skip_buffer_removal
repair_design -slew_margin 10 -cap_margin 10

# Pins near the slew limit
# A few long nets from small drivers end over the limit once routed, though
# repair_design passed them on their estimates. Drivers of pins above 80%
# of the limit take the next larger drive of their family, twice at most,
# and the limit goes back to the Liberty's.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

proc larger_master {master} {
  if {![regexp {^(.+?)x(\d+)(p\d+)?(f?)_ASAP7_75t_(\w+)$} [$master getName] -> family drive fraction fast flavour]} {
    return ""
  }
  set best ""
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {[regexp {^(.+?)x(\d+)(p\d+)?(f?)_ASAP7_75t_(\w+)$} [$candidate getName] -> other size part quick kind]
          && $other eq $family && $kind eq $flavour && $part eq "" && $size > $drive
          && ($best eq "" || $size < [lindex $best 0])} {
        set best [list $size $candidate]
      }
    }
  }
  return [lindex $best 1]
}

set_max_transition 256 [current_design]
set block_nets {}
for {set round 0} {$round < 2} {incr round} {
  set drivers {}
  foreach name [slew_violators] {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      puts "eco: $name over the slew limit is not found"
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    } else {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    if {[llength $driver] != 1} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {[[$inst getMaster] isBlock]} {
      dict set block_nets [get_nets -of_objects $driver] $driver
    } else {
      dict set drivers $inst 1
    }
  }
  if {![dict size $drivers]} {
    break
  }
  foreach inst [dict keys $drivers] {
    set name [$inst getName]
    set larger [larger_master [$inst getMaster]]
    if {$larger eq ""} {
      puts "eco: $name ([[$inst getMaster] getName]) drives a pin over the slew limit and has no larger drive"
      continue
    }
    puts "eco: $name [[$inst getMaster] getName] to [$larger getName] for slew"
    $inst swapMaster $larger
  }
}

# A slice output cannot be resized, so a buffer beside the slice pin drives
# the wire instead. The buffer is made by hand, since insert_buffer
# legalizes the whole design on every call and moves cells that keep their
# wires otherwise.
set count 0
dict for {net pin} $block_nets {
  set iterm [sta::sta_to_db_pin $pin]
  set input [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  set output [odb::dbNet_create $block slice_output_net_$count]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] slice_output_buffer_$count]
  foreach load [$input getITerms] {
    if {[$load getInst] ne [$iterm getInst]} {
      $load disconnect
      $load connect $output
    }
  }
  foreach port [$input getBTerms] {
    $port disconnect
    $port connect $output
  }
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "eco: [get_full_name $pin] drives a pin over the slew limit, buffered beside it"
  incr count
}

# The new buffers take legal sites before hold repair, with every cell that
# the repairs left alone held where it is.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set_max_transition 320 [current_design]
repair_timing -hold -hold_margin $eco_hold_margin

# Nets named in the routing stage's last violations get new wires as well.
if {[file exists $build/6_2_route_drc.rpt]} {
  set report [open $build/6_2_route_drc.rpt]
  foreach line [split [read $report] \n] {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      continue
    }
    foreach source $sources {
      regexp {^net:(.*)$} $source -> source
      set net [[ord::get_db_block] findNet $source]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend eco_extra_nets $source
      }
    }
  }
  close $report
}
