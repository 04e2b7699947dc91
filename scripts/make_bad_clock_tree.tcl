# Finished level with a broken clock tree: at the slice one leaf clock buffer
# loses its input, at the top row 2's spine tap gets a chain of buffers ahead
# of it (openroad, with LEVEL, FINAL_DIR and BAD_DIR set)
source flow/asap7.tcl
source flow/lib/flow.tcl
source flow/$::env(LEVEL)/setup.tcl

# CLOCK_TREE_STAGE=5_cts breaks the clock-tree stage's database instead,
# which the check reads on placement estimates.
set stage [expr {[info exists ::env(CLOCK_TREE_STAGE)] ? $::env(CLOCK_TREE_STAGE) : "final"}]
file mkdir $::env(BAD_DIR)
read_db $::env(FINAL_DIR)/$stage.odb
set block [ord::get_db_block]

if {$design eq "mce_slice"} {
  # The netlist changes by one pin only, so the extracted parasitics serve.
  if {$stage eq "final"} {
    foreach corner {slow fast typical} {
      file copy -force $::env(FINAL_DIR)/final_$corner.spef $::env(BAD_DIR)/final_$corner.spef
    }
  }
  set cut ""
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set cut [$driver getInst]
      break
    }
  }
  if {$cut eq ""} {
    error "no register is clocked from a buffer"
  }
  puts "clock buffer [$cut getName] disconnected from [[[$cut findITerm A] getNet] getName]"
  [$cut findITerm A] disconnect
  write_db $::env(BAD_DIR)/$stage.odb
  exit
}

# Eight buffers ahead of the tap delay row 2's spine registers by about
# 80 ps at the fast corner and 140 ps at the slow one, more than the whole
# 60 ps window, so that a row which passed fails at every corner. The slice
# pins stay where they are. The buffers are left where they are inserted,
# unlegalized, since the level is filled. The new nets need parasitics, so
# every net is estimated again from placement, the clock nets on M5 as the
# clock-tree stage estimates them.
if {[info exists ::env(SLICE_VIEWS)]} {
  dict set block_views mce_slice $::env(SLICE_VIEWS)
}
read_corner_libs slow
source $kit_rc_file
set_wire_rc -clock -layer M5
set tap_input [get_pins clock_tap_row_2/A]
for {set i 0} {$i < 8} {incr i} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $tap_input -buffer_name bad_clock_delay_$i -net_name bad_clock_net_$i
}
if {$stage eq "final"} {
  estimate_parasitics -placement -spef_file $::env(BAD_DIR)/final_slow.spef
  foreach corner {fast typical} {
    file copy -force $::env(BAD_DIR)/final_slow.spef $::env(BAD_DIR)/final_$corner.spef
  }
}
write_db $::env(BAD_DIR)/$stage.odb
