// Leading-zero count, WIDTH for an all-zero input
module mce_fp_lzc #(
  parameter int WIDTH = 32,
  parameter int COUNT_WIDTH = $clog2(WIDTH + 1)
) (
  input  logic [WIDTH-1:0]       value,
  output logic [COUNT_WIDTH-1:0] count
);

  // A one is appended below the LSB, so an all-zero input counts WIDTH.
  localparam int LEVELS = $clog2(WIDTH + 1);
  localparam int PADDED = 1 << LEVELS;

  logic [PADDED-1:1] padded;

  assign padded = (PADDED - 1)'({value, 1'b1}) << (PADDED - WIDTH - 2);

  // Level L holds PADDED >> L nodes, each with an L-bit count. Node 0 of
  // every level holds the appended one, so it needs no all-zero flag.
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int NODES = PADDED >> level;

    for (genvar node = 0; node < NODES; node++) begin : g_node
      logic [level-1:0] node_count;

      if (level == 1) begin : g_leaf
        assign node_count = ~padded[2*node + 1];
      end else begin : g_merge
        logic upper_zero;

        assign upper_zero = g_level[level - 1].g_node[2*node + 1].g_flag.node_zero;
        assign node_count = upper_zero ? {1'b1, g_level[level - 1].g_node[2*node].node_count}
                                       : {1'b0, g_level[level - 1].g_node[2*node + 1].node_count};
      end

      if (node != 0) begin : g_flag
        logic node_zero;

        if (level == 1) begin : g_leaf
          assign node_zero = ~padded[2*node + 1] & ~padded[2*node];
        end else begin : g_merge
          assign node_zero = g_level[level - 1].g_node[2*node + 1].g_flag.node_zero
                             & g_level[level - 1].g_node[2*node].g_flag.node_zero;
        end
      end
    end
  end

  assign count = COUNT_WIDTH'(g_level[LEVELS].g_node[0].node_count);

endmodule
