# mce_slice clock tree: one tree for clk from the east-edge pin

# Clock wires are estimated on M5, where the tree is routed, instead of the
# platform's average, which is almost three times as resistive.
set_wire_rc -clock -layer M5

# The SRAM clocks come from the clock gates in their wrappers, so the macros
# hang on the register tree behind those gates and need no macro tree.
# Dummy loads are left out: the tree builder finds no layout for the inverter
# that it picks for them (CTS-0118).
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 16 \
  -sink_clustering_max_diameter 30 \
  -balance_levels \
  -repair_clock_nets \
  -dont_use_dummy_load
