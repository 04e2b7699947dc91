# ASAP7 views and kit settings shared by both levels

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set kit_dir $flow_home/platforms/asap7
set kit_lib_dir $kit_dir/lib/NLDM

# threshold flavours: the first gives flops, clock buffers and fill
set kit_flavours {L SL R}
set kit_flavour_names {L LVT SL SLVT R RVT}

# layout views
set tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour $kit_flavours {
  lappend cell_lefs $kit_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set sram_masters {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_256x32}
set sram_lefs {}
foreach master $sram_masters {
  lappend sram_lefs $kit_dir/lef/$master.lef
}

# Liberty by corner and flavour
set kit_corners {slow SS fast FF typical TT}
foreach {corner tag} $kit_corners {
  foreach flavour $kit_flavours {
    set vt [dict get $kit_flavour_names $flavour]
    set cell_libs($corner,$flavour) [list \
      $kit_lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      $kit_lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      $kit_lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      $kit_lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
      $kit_lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib]
  }
}

# The fakeram views are typical-only, so every corner reads the same file.
set sram_libs {}
foreach master $sram_masters {
  lappend sram_libs $kit_lib_dir/$master.lib
}

# cells
set place_site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set port_buffer BUFx2_ASAP7_75t_L

# DFFHQx4 is the only flop with a Q output and has no scan twin, so synthesis
# maps to DFFHQN and the floorplan swaps those for SDFH.
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# extraction estimates
set kit_rc_file $kit_dir/setRC.tcl
