# tarberon_mce clock trees: clk up the spine to its registers and the eight
# slice clock pins, pclk to the APB block at the south end

set_wire_rc -clock -layer M5

# The slices' Liberty gives their own insertion delay on pin clk
# (max_clock_tree_path), which the tree builder counts, so the spine's
# registers are clocked as late as the registers inside the slices.
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 16 \
  -sink_clustering_max_diameter 30 \
  -balance_levels \
  -repair_clock_nets \
  -dont_use_dummy_load
