# mce_slice settings by stage

set design mce_slice
set build build/mce_slice
set num_cores [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 6}]
set flow_sdc constraints/mce_slice_func.sdc
set block_views {}
set place_flavours {L SL R}

# synthesis
set synth_flavours {L}
set synth_period 943
set synth_blackboxes {}

# floorplan: 576 rows, a height of 18 steps of 8.64 um, on which both the
# rows and the M4 and M6 pin tracks repeat, and a width of 325 steps of
# 0.432 um, which is whole on the site and on the M1, M3 and M5 tracks, so a
# mirrored copy stays on them. The area gives 56% utilization to the routed
# cell area of the first pass.
set die_area {0 0 140.4 155.52}
set core_area {0.54 0.54 139.86 154.98}
set signal_layers M2-M6
set clock_layers M4-M6
set macro_halo_x 1.08
set macro_halo_y 1.35
set bridge_width 25.92
set icdf_width 17.28
set tap_distance 25

# Pins run north from the south end of the east edge in interface groups, on
# alternate layers, one slot of 0.384 um (8 M4 and 6 M6 tracks) apart. The
# order holds for both orientations at the top.
set pin_groups {
  {acc_valid acc_field* acc_entry* acc_data*}
  {sts_valid sts_error sts_busy sts_rdata*}
  {tbl_valid tbl_write tbl_table* tbl_addr* tbl_wdata*}
  {dsp_valid dsp_addr* dsp_data*}
  {clk rst scan_en test_mode scan_in* scan_out*}
  {bkq_valid* bkq_row* bkq_word*}
  {bks_valid* bks_data*}
  {xrq_valid xrq_bank* xrq_row* xrq_word*}
  {xrs_valid xrs_data*}
}
set pin_edge east
set pin_span {0 155.52}
set pin_layers {M4 M6}
set pin_slot 0.384
set pin_group_gap 3
set pin_length 0.3

# power grid
set rail_width 0.018
set strap_pitch 5.4
# M5 straps at half the M6 pitch. With both at 5.4 um the routed slice at
# 56% dropped 0.39% on VDD at its workload, over its 0.3% share, mostly in
# the M1 and M2 rails between the vias to M5, and worst where a row starts
# beside a macro's halo and its rail reached the next strap 3 to 4.2 um
# away. The offset puts a strap pair within 1.45 um of every such row end
# (52 M5 tracks past the first build's offset).
set m5_pitch 2.7
set m5_offset 2.796

# placement
set place_density 0.64
set scan_enable_port scan_en
set scan_plan {}
for {set chain 0} {$chain < 4} {incr chain} {
  lappend scan_plan [list "scan_in\[$chain\]" "scan_out\[$chain\]" clk {}]
}
set scan_band 10.8

# clock tree and repair: hold is repaired with a margin, since flat timing
# reads hold inside a block a few picoseconds worse than the block alone
set setup_margin 10
set hold_margin 15
set hold_buffer_percent 25

# routing
set route_adjustments {M2-M6 0.25}

# eco: repairs on the routed database, with new wires for the changed nets
set eco_edits 1
set eco_hold_margin 10

# swap: combinational cells on paths with less setup slack than the margin
# at the slow corner take the SLVT cell of their footprint. The slice's ECO
# meets setup, and its routed database goes on unchanged unless a path
# misses.
set swap_margin 0

# final
# Fill in every threshold flavour: with LVT fill alone, filler placement
# stopped on a test copy (DPL-0050).
set fill_masters {}
foreach flavour $kit_flavours {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${master}_ASAP7_75t_$flavour
  }
}
