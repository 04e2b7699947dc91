# tarberon_mce settings by stage

set design tarberon_mce
set build build/tarberon_mce
set num_cores [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 6}]
set flow_sdc constraints/tarberon_mce_func.sdc
set block_views {mce_slice build/mce_slice/views}
set place_flavours {L SL R}
source flow/tarberon_mce/rows.tcl

# synthesis
set synth_flavours {L}
set synth_period 943
set synth_blackboxes {mce_slice}

# floorplan: two columns of slices around the spine and four rows with plain
# channels between them, from the outline in the slice abstract. Rows of
# slices start on a 0.192 um step, where the M4 and M6 tracks of the slice
# pins meet the top's.
set spine_width 40.32
set channel_width 5.76
set edge_margin 0.96
set slice_lef build/mce_slice/views/mce_slice.lef
if {[file exists $slice_lef]} {
  set lef_file [open $slice_lef]
  regexp {SIZE\s+(\S+)\s+BY\s+(\S+)} [read $lef_file] -> slice_width slice_height
  close $lef_file
  set die_width [expr {2 * $slice_width + $spine_width + 2 * $edge_margin}]
  set die_height [expr {4 * $slice_height + 3 * $channel_width + 2 * $edge_margin}]
  set die_area [list 0 0 $die_width $die_height]
  set core_area [list 0.54 0.54 [expr {$die_width - 0.54}] [expr {floor(($die_height - 0.54) / 0.27) * 0.27}]]
}
set signal_layers M2-M7
set clock_layers M4-M7
set macro_halo_x 2.88
set macro_halo_y 2.88
set tap_distance 25

# Job, result and APB ports, clocks, resets and scan leave at the spine's
# south end on M5 and M7, alternately, one slot of 0.096 um apart (2 M5 and
# 1.5 M7 tracks).
set pin_groups {
  {job_valid job_first job_data* job_ready}
  {clk rst_n scan_en test_mode scan_in* scan_out*}
  {res_valid res_first res_data* res_ready}
  {pclk presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_prdata* apb_pready apb_pslverr}
}
set pin_edge south
set pin_layers {M5 M7}
set pin_slot 0.096
set pin_group_gap 4
set pin_length 0.3

# power grid
set rail_width 0.018
set m7_pitch 5.4
set mesh_width 2.0
set mesh_spacing 1.6
set mesh_pitch 7.2
set bump_pitch 43.2

# placement
set place_density 0.72
set scan_enable_port scan_en

# Chain s runs through a share of row s/2's spine clk flops and then the
# four chains of slice s; chains 0 to 3 first take a share of the south
# end's clk flops, which lie below row 1. Each change of clock branch goes
# through a lockup latch, whose hop to the next branch has half a cycle, so
# no chain hops from the south end to rows 2 and 3, 330 um away and more:
# their chains start in their row. Chain 8 holds the pclk flops.
set scan_plan {}
for {set chain 0} {$chain < 8} {incr chain} {
  set row [expr {$chain / 2}]
  lappend scan_plan [list "scan_in\[$chain\]" "scan_out\[$chain\]" clk [list "u_slice\[$chain\]"] \
    [expr {$row < 2 ? [list south row$row] : [list row$row]}]]
}
lappend scan_plan {scan_in[8] scan_out[8] pclk {} {}}
set scan_band 10.8
set lockup_latch DLLx1_ASAP7_75t_L
source flow/tarberon_mce/scan.tcl

# clock tree and repair: hold is repaired with a margin, since flat timing
# reads hold inside a block a few picoseconds worse than the block alone
set setup_margin 10
set hold_margin 15
set hold_buffer_percent 25
# The slices' H-tree has a buffer at least every 45 um, so that its wires
# add little delay at any corner.
set h_tree_hop 45

# routing
set route_adjustments {M2-M7 0.25}

# eco: repairs on the routed database, with new wires for the changed nets
set eco_edits 1
set eco_hold_margin 10
# The ECO stage and its routing and extraction sessions run at a fixed
# thread count, whatever NUM_CORES a run is given, so that they repeat
# exactly: the top's ECO that passed sign-off ran at 6.
set eco_threads 6

# swap: combinational cells on paths with less setup slack than the margin
# at the slow corner take the SLVT cell of their footprint. The ECO's
# repairs see global-route estimates for the nets that they change, and its
# detailed routes can leave a few paths short; the margin keeps the swapped
# paths a few picoseconds clear of the final stage's own extraction.
set swap_margin 5

# final
# Fill in every threshold flavour, since filler placement with LVT fill
# alone stops (DPL-0050).
set fill_masters {}
foreach flavour $kit_flavours {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${master}_ASAP7_75t_$flavour
  }
}
