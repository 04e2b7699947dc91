# Placed slice with path buffer 0 turned toward the die edge and the clock pin moved north
source flow/asap7.tcl
source flow/lib/flow.tcl
source flow/$::env(LEVEL)/setup.tcl

read_db $build/4_place.odb
set block [ord::get_db_block]

set macro [$block findInst [find_instance *u_path0.u_macro]]
set box [$macro getBBox]
set corner [list [$box xMin] [$box yMin]]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setLocation {*}$corner
$macro setPlacementStatus FIRM

set die [$block getDieArea]
foreach pin [[$block findBTerm clk] getBPins] {
  foreach box [$pin getBoxes] {
    set layer [$box getTechLayer]
    set width [expr {[$box yMax] - [$box yMin]}]
    set length [expr {[$box xMax] - [$box xMin]}]
    odb::dbBox_destroy $box
    set x [expr {([$die xMin] + [$die xMax]) / 2}]
    odb::dbBox_create $pin $layer $x [expr {[$die yMax] - $length}] [expr {$x + $width}] [$die yMax]
  }
}

write_db $build/bad_floorplan.odb
