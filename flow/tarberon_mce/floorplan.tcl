# tarberon_mce floorplan: slices in mirrored pairs along the spine, ports at its south end

# Slice s sits in row s / 2 from the south, even slices in the west column
# (R0) and odd ones in the east column (MY), so every slice has its pins on
# the spine edge.
set spine_x [expr {$edge_margin + $slice_width - 0.54}]
foreach slice [instances_of mce_slice] {
  set name [$slice getName]
  regexp {\[(\d+)\\?\]$} $name -> index
  set row [expr {$index / 2}]
  set y [expr {$edge_margin - 0.54 + $row * ($slice_height + $channel_width)}]
  if {$index % 2 == 0} {
    place_block $name [expr {$edge_margin - 0.54}] $y R0
  } else {
    place_block $name [expr {$spine_x + $spine_width}] $y MY
  }
}

# ports on the south edge of the spine
set spine_left [expr {$edge_margin + $slice_width}]
place_edge_pins $pin_edge [list $spine_left [expr {$spine_left + $spine_width}]] \
  $pin_groups $pin_layers $pin_slot $pin_group_gap $pin_length
