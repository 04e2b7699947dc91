# Spine branches: row0 to row3 for the crossbar stages and spine rows beside
# each row of slices, south for the dispatcher, reducer, APB block and
# synchronizers at the spine's south end

# Branch of a register or gate by its name, or "" when the name tells none.
# Row r's spine registers and crossbar stages sit under g_row[r] and
# u_xbar.g_row[r]; the south end's registers under their units, and those
# that drive top-level nets take the nets' names.
proc spine_branch {name} {
  set name [string map {\\ ""} $name]
  regsub {^clone_\d+_} $name {} name
  if {[regexp {^(?:u_xbar\.)?g_row\[(\d+)\]\.} $name -> row]} {
    return row$row
  }
  foreach pattern {u_dispatch.* u_reduce.* u_access.* u_cdc.* u_apb_regs.* u_core_reset_sync.* u_apb_reset_sync.*
      apb_prdata* apb_pslverr* apb_running* job_ready* command_* core_running* dispatch_busy* entry_next* reserve_id*
      reserve_round* reserve_status* response_error* response_rdata* round_write* state_loaded*} {
    if {[string match $pattern $name]} {
      return south
    }
  }
  return ""
}

# Every spine cell into the group of its branch. Registers and gates take it
# from their names, or else from the slice pin or port that they touch by a
# net of a few loads;
# logic and the remaining registers take it from the registers that they
# feed if those are all in one branch, and otherwise (or where they feed
# only pins) from the cell that drives them.
# Returns the cell area of each branch.
proc group_spine_cells {} {
  set block [ord::get_db_block]
  set branch_of {}
  set anchors {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || [$inst isFixed] || ![$master isSequential]} {
      continue
    }
    set branch [spine_branch [$inst getName]]
    foreach iterm [$inst getITerms] {
      if {$branch ne "" || [[$iterm getMTerm] getSigType] eq "CLOCK" || [set net [$iterm getNet]] eq "NULL" || [$net isSpecial] || [$net getITermCount] > 8} {
        continue
      }
      foreach other [$net getITerms] {
        if {[[[$other getInst] getMaster] getName] eq "mce_slice"} {
          regexp {\[(\d+)\\?\]$} [[$other getInst] getName] -> index
          set branch row[expr {$index / 2}]
        }
      }
      if {$branch eq "" && [llength [$net getBTerms]] > 0} {
        set branch south
      }
    }
    if {$branch ne ""} {
      dict set branch_of $inst $branch
      lappend anchors $inst
    }
  }

  # Back from each branch's registers through the logic that feeds them. A
  # cell that feeds one branch joins it; one that feeds several (a word that a
  # bank port sends to every row) is left for the forward pass, so that it
  # stands beside its driver and the word runs once from there.
  set feeds {}
  dict for {inst branch} $branch_of {
    dict lappend anchors_of $branch $inst
  }
  dict for {branch queue} $anchors_of {
    set seen {}
    while {[llength $queue] > 0} {
      set next {}
      foreach inst $queue {
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL" || [$net isSpecial]} {
            continue
          }
          foreach driver [$net getITerms] {
            set source [$driver getInst]
            if {![$driver isOutputSignal] || [dict exists $branch_of $source] || [dict exists $seen $source] || ![string match CORE* [[$source getMaster] getType]]} {
              continue
            }
            dict set seen $source 1
            dict lappend feeds $source $branch
            lappend next $source
          }
        }
      }
      set queue $next
    }
  }
  set shared 0
  dict for {inst branches} $feeds {
    if {[llength $branches] == 1} {
      dict set branch_of $inst $branches
    } else {
      incr shared
    }
  }
  puts "rows: $shared cells feed several branches and join their driver's"

  # forward from the placed cells to logic that feeds several branches or only pins
  set queue [dict keys $branch_of]
  while {[llength $queue] > 0} {
    set next {}
    foreach inst $queue {
      set branch [dict get $branch_of $inst]
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL" || [$net isSpecial]} {
          continue
        }
        foreach load [$net getITerms] {
          set sink [$load getInst]
          if {![$load isInputSignal] || [dict exists $branch_of $sink] || ![string match CORE* [[$sink getMaster] getType]] || [$sink isFixed]} {
            continue
          }
          dict set branch_of $sink $branch
          lappend next $sink
        }
      }
    }
    set queue $next
  }

  set groups {}
  set areas {}
  set unplaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst isFixed] || ![string match CORE* [$master getType]]} {
      continue
    }
    if {![dict exists $branch_of $inst]} {
      incr unplaced
    }
    set branch [expr {[dict exists $branch_of $inst] ? [dict get $branch_of $inst] : "south"}]
    if {![dict exists $groups $branch]} {
      set region [odb::dbRegion_create $block $branch]
      dict set groups $branch [odb::dbGroup_create $region $branch]
    }
    [dict get $groups $branch] addInst $inst
    dict set areas $branch [expr {([dict exists $areas $branch] ? [dict get $areas $branch] : 0.0) + [$master getWidth] * [$master getHeight]}]
  }
  puts "rows: $unplaced cells joined the south end for want of a branch"
  return $areas
}

# Fences for the groups: each row's band of the spine, from its slices'
# lower edge to the next row's, with the south end taking the lower part of
# row 0's band in proportion to its area. Bounds are in um, the last one the
# top of row 3's band.
proc fence_spine_groups {areas spine_left spine_right bounds} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x0 [expr {int($spine_left * $dbu)}]
  set x1 [expr {int($spine_right * $dbu)}]
  set row0_area [dict get $areas row0]
  set south_area [dict get $areas south]
  set bottom [lindex $bounds 0]
  set split [expr {$bottom + ([lindex $bounds 1] - $bottom) * $south_area / ($south_area + $row0_area)}]
  set fences [list south $bottom $split row0 $split [lindex $bounds 1]]
  for {set row 1} {$row < 4} {incr row} {
    lappend fences row$row [lindex $bounds $row] [lindex $bounds [expr {$row + 1}]]
  }
  foreach {branch y0 y1} $fences {
    set region [$block findRegion $branch]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x0 [expr {int($y0 * $dbu)}] $x1 [expr {int($y1 * $dbu)}]
    puts [format "rows: %s fence %.2f to %.2f um, cells %.0f um2" $branch $y0 $y1 [expr {[dict get $areas $branch] / double($dbu * $dbu)}]]
  }
}

# The fences steer global placement only: clock and repair buffers join no
# group, so the groups go before legalization.
proc release_fences {} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
}
