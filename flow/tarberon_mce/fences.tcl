# tarberon_mce placement fences: each row's spine cells beside its slices,
# the south end's below row 0's

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice_boxes {}
foreach inst [instances_of mce_slice] {
  regexp {\[(\d+)\\?\]$} [$inst getName] -> index
  dict set slice_boxes $index [$inst getBBox]
}
set spine_left [expr {[[dict get $slice_boxes 0] xMax] / double($dbu) + $macro_halo_x}]
set spine_right [expr {[[dict get $slice_boxes 1] xMin] / double($dbu) - $macro_halo_x}]
set core [$block getCoreArea]
set bounds [list [expr {[$core yMin] / double($dbu)}]]
foreach row {1 2 3} {
  lappend bounds [expr {[[dict get $slice_boxes [expr {2 * $row}]] yMin] / double($dbu)}]
}
lappend bounds [expr {[$core yMax] / double($dbu)}]

fence_spine_groups [group_spine_cells] $spine_left $spine_right $bounds
