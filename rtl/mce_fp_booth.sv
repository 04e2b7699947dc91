// Radix-4 Booth multiplier of unsigned operands, reduced to two rows
module mce_fp_booth #(
  parameter int A_WIDTH = 24,
  parameter int B_WIDTH = 24,
  parameter int WIDTH = A_WIDTH + B_WIDTH
) (
  input  logic [A_WIDTH-1:0] a,
  input  logic [B_WIDTH-1:0] b,
  output logic [WIDTH-1:0]   sum_row,
  output logic [WIDTH-1:0]   carry_row
);

  // Digit i of b is -2 b[2i+1] + b[2i] + b[2i-1], and the top digit sees
  // zeros above b, so it is never negative. A negative row is inverted and
  // its +1 goes into the free low bits of the next row. Sign extension uses
  // the usual pattern (~s s s on row 0, 1 ~s on the others), so the rows add
  // up to a * b mod 2^WIDTH.
  localparam int DIGITS = B_WIDTH / 2 + 1;

  function automatic int rows_at(int level);
    int rows;
    rows = DIGITS;
    for (int i = 0; i < level; i++) begin
      rows = (rows / 3) * 2 + rows % 3;
    end
    return rows;
  endfunction

  function automatic int tree_levels();
    int levels;
    levels = 0;
    while (rows_at(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_levels();

  logic [B_WIDTH+2:0] b_padded;

  assign b_padded = {3'd0, b} << 1;

  // partial products
  logic [WIDTH-1:0] partial [DIGITS];
  logic [DIGITS-2:0] negative;

  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    logic [2:0] bits;
    logic one;
    logic two;
    logic [A_WIDTH:0] magnitude;

    assign bits = b_padded[2*i +: 3];
    assign one = bits[1] ^ bits[0];
    assign two = (bits == 3'b100) | (bits == 3'b011);
    assign magnitude = ({1'b0, a} & {(A_WIDTH + 1){one}}) | ({a, 1'b0} & {(A_WIDTH + 1){two}});

    if (i == 0) begin : g_first
      logic [A_WIDTH+3:0] row;

      assign negative[i] = bits[2] & ~(bits[1] & bits[0]);
      assign row = {~negative[i], negative[i], negative[i], magnitude ^ {(A_WIDTH + 1){negative[i]}}};
      assign partial[i] = WIDTH'(row);
    end else if (i < DIGITS - 1) begin : g_middle
      logic [A_WIDTH+4:0] row;

      assign negative[i] = bits[2] & ~(bits[1] & bits[0]);
      assign row = {1'b1, ~negative[i], magnitude ^ {(A_WIDTH + 1){negative[i]}}, 1'b0, negative[i - 1]};
      assign partial[i] = WIDTH'(row) << (2*i - 2);
    end else begin : g_last
      logic [A_WIDTH+4:0] row;

      assign row = {2'b11, magnitude, 1'b0, negative[i - 1]};
      assign partial[i] = WIDTH'(row) << (2*i - 2);
    end
  end

  // carry-save tree
  for (genvar level = 0; level < LEVELS; level++) begin : g_tree
    localparam int IN = rows_at(level);
    localparam int OUT = rows_at(level + 1);
    localparam int GROUPS = IN / 3;
    logic [WIDTH-1:0] row_in [IN];
    logic [WIDTH-1:0] row_out [OUT];

    for (genvar i = 0; i < IN; i++) begin : g_in
      if (level == 0) begin : g_first
        assign row_in[i] = partial[i];
      end else begin : g_next
        assign row_in[i] = g_tree[level - 1].row_out[i];
      end
    end

    for (genvar k = 0; k < GROUPS; k++) begin : g_csa
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;

      assign x = row_in[3*k];
      assign y = row_in[3*k + 1];
      assign z = row_in[3*k + 2];
      assign row_out[2*k] = x ^ y ^ z;
      assign row_out[2*k + 1] = {(x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) | (y[WIDTH-2:0] & z[WIDTH-2:0]), 1'b0};
    end

    for (genvar i = 3 * GROUPS; i < IN; i++) begin : g_pass
      assign row_out[2*GROUPS + i - 3*GROUPS] = row_in[i];
    end
  end

  assign sum_row = g_tree[LEVELS - 1].row_out[0];
  assign carry_row = g_tree[LEVELS - 1].row_out[1];

endmodule
