# Finished level with a broken clock tree: at the slice one leaf clock buffer
# loses its input, at the top u_slice[3] gets a chain of buffers ahead of its
# clock pin (openroad, with LEVEL, FINAL_DIR and BAD_DIR set)
source flow/asap7.tcl
source flow/lib/flow.tcl
source flow/$::env(LEVEL)/setup.tcl

file mkdir $::env(BAD_DIR)
read_db $::env(FINAL_DIR)/final.odb
set block [ord::get_db_block]

if {$design eq "mce_slice"} {
  # The netlist changes by one pin only, so the extracted parasitics serve.
  foreach corner {slow fast typical} {
    file copy -force $::env(FINAL_DIR)/final_$corner.spef $::env(BAD_DIR)/final_$corner.spef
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
  write_db $::env(BAD_DIR)/final.odb
  exit
}

# Six buffers delay the slice's clock by some 100 ps. They are left where
# they are inserted, unlegalized, since the level is filled. The new nets
# need parasitics, so every net is estimated again from placement.
if {[info exists ::env(SLICE_VIEWS)]} {
  dict set block_views mce_slice $::env(SLICE_VIEWS)
}
read_corner_libs slow
source $kit_rc_file
set pin u_slice\[3\]/clk
for {set i 0} {$i < 6} {incr i} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $pin] -buffer_name bad_clock_delay_$i -net_name bad_clock_net_$i
}
estimate_parasitics -placement -spef_file $::env(BAD_DIR)/final_slow.spef
foreach corner {fast typical} {
  file copy -force $::env(BAD_DIR)/final_slow.spef $::env(BAD_DIR)/final_$corner.spef
}
write_db $::env(BAD_DIR)/final.odb
