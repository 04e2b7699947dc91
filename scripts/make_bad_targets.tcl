# Finished level with cells swapped to SLVT past the limit, and at the slice a
# shrunken core, at the top a widened channel (openroad, with LEVEL, FINAL_DIR and BAD_DIR set)
source flow/asap7.tcl
source flow/lib/flow.tcl
source flow/$::env(LEVEL)/setup.tcl

read_db $::env(FINAL_DIR)/final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# SLVT twins for the first cells until 34% of the cells are SLVT
set cells {}
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    continue
  }
  if {[string match *_SL $master]} {
    incr slvt
  } else {
    lappend cells $inst
  }
}
set wanted [expr {int(ceil(0.34 * ($slvt + [llength $cells]))) - $slvt}]
foreach inst $cells {
  if {$wanted <= 0} {
    break
  }
  regsub {_(L|R)$} [[$inst getMaster] getName] _SL twin
  set master [$db findMaster $twin]
  if {$master ne "NULL" && [$inst swapMaster $master]} {
    incr wanted -1
  }
}
if {$wanted > 0} {
  error "$wanted cells short of 34% SLVT"
}

if {$design eq "mce_slice"} {
  # core cut to its lower 70% under the placed cells
  set core [$block getCoreArea]
  set cut [odb::Rect]
  $cut init [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + round(0.7 * [$core dy])}]
  $block setCoreArea $cut
} else {
  # u_slice[2] moved north, so that its channel to u_slice[0] is 4.8 um wider
  set slice [$block findInst {u_slice\[2\]}]
  if {$slice eq "NULL"} {
    error "no instance u_slice\[2\]"
  }
  set status [$slice getPlacementStatus]
  $slice setPlacementStatus PLACED
  lassign [$slice getLocation] x y
  $slice setLocation $x [expr {$y + round(4.8 * $dbu)}]
  $slice setPlacementStatus $status
}

file mkdir $::env(BAD_DIR)
write_db $::env(BAD_DIR)/final.odb
