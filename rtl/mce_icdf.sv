// Inverse normal transform of Sobol points, piecewise quadratic over 256 segments.
// A point picks its segment from the leading zeros of its lower-half image, and one
// multiply-add unit evaluates the quadratic in two passes, three cycles apart, which
// is free because points come at most one every four cycles.
module mce_icdf (
  input  logic clk,
  input  logic rst,
  input  logic test_en,

  input  logic point_valid,
  input  logic [31:0] point,
  output logic z_valid,
  output logic [31:0] z,

  input  logic tab_valid,
  input  logic tab_write,
  input  logic [8:0] tab_addr,
  input  logic [31:0] tab_wdata,
  output logic tab_done,
  output logic [31:0] tab_rdata
);

  logic gclk;
  logic active;

  mce_clock_gate u_gate (
    .clk(clk),
    .enable(active),
    .test_enable(test_en),
    .gclk(gclk)
  );

  // input register, lower half folded
  logic valid_1;
  logic negative_1;
  logic [30:0] folded;

  always_ff @(posedge gclk) begin
    if (rst) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= point_valid;
    end
    if (point_valid) begin
      negative_1 <= point[31];
      folded <= point[30:0] ^ {31{point[31]}};
    end
  end

  // leading zeros
  logic [4:0] zeros;

  always_comb begin
    zeros = 5'd31;
    for (int bit_index = 0; bit_index < 31; bit_index++) begin
      if (folded[bit_index]) begin
        zeros = 5'(30 - bit_index);
      end
    end
  end

  logic valid_2;
  logic [30:0] folded_2;
  logic [4:0] zeros_2;

  always_ff @(posedge gclk) begin
    if (rst) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
    if (valid_1) begin
      folded_2 <= folded;
      zeros_2 <= zeros;
    end
  end

  // segment and local coordinate
  logic [18:0] normalized;
  logic [7:0] segment;

  assign normalized = 19'((folded_2 << zeros_2) >> 11);
  assign segment = {zeros_2, normalized[18:16]};

  // coefficient memory, shared with the table port
  logic table_read;
  logic table_write;
  logic table_is_write;
  logic [8:0] table_word;
  logic [31:0] table_data;
  logic memory_enable;
  logic [7:0] memory_address;
  logic [63:0] memory_wdata;
  logic [63:0] coefficients;

  assign memory_enable = valid_2 | table_read | table_write;
  assign memory_address = (table_read | table_write) ? table_word[8:1] : segment;

  always_comb begin
    memory_wdata = coefficients;
    if (table_word[0]) begin
      memory_wdata[63:32] = table_data;
    end else begin
      memory_wdata[31:0] = table_data;
    end
  end

  mce_sram_256x64 u_coef (
    .clk(clk),
    .test_en(test_en),
    .ce(memory_enable),
    .we(table_write),
    .addr(memory_address),
    .wdata(memory_wdata),
    .rdata(coefficients)
  );

  // table port: a word write reads its row first
  always_ff @(posedge gclk) begin
    if (rst) begin
      table_read <= 1'b0;
      table_write <= 1'b0;
      tab_done <= 1'b0;
    end else begin
      table_read <= tab_valid;
      table_write <= table_read & table_is_write;
      tab_done <= (table_read & ~table_is_write) | table_write;
    end
    if (tab_valid) begin
      table_is_write <= tab_write;
      table_word <= tab_addr;
      table_data <= tab_wdata;
    end
  end

  assign tab_rdata = table_word[0] ? coefficients[63:32] : coefficients[31:0];

  // The coefficient word stays on the memory output until the next point's read,
  // at least four cycles later, so the second pass takes c0 straight from it.
  logic signed [23:0] c0;
  logic signed [21:0] c1;
  logic signed [17:0] c2;

  assign c0 = coefficients[63:40];
  assign c1 = coefficients[39:18];
  assign c2 = coefficients[17:0];

  logic valid_3;
  logic [15:0] local_3;
  logic [7:0] negate;

  always_ff @(posedge gclk) begin
    if (rst) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
    if (valid_2) begin
      local_3 <= normalized[15:0];
    end
  end

  // multiply-add passes: y = (c2 t + c1 2^16) >>> 16, then z = (y t + c0 2^17) >>> 17
  logic [5:0] pass;
  logic second_pass;
  logic signed [22:0] factor;
  logic [15:0] coordinate;
  logic signed [23:0] coefficient;
  logic factor_second;
  logic signed [28:0] partial_low;
  logic signed [27:0] partial_middle;
  logic signed [27:0] partial_high;
  logic signed [24:0] partial_addend;
  logic signed [24:0] sum;
  logic signed [24:0] sum_top;

  assign second_pass = pass[2];

  always_ff @(posedge gclk) begin
    if (rst) begin
      pass <= 6'd0;
    end else begin
      pass <= {pass[4:0], valid_3};
    end
    if (valid_3) begin
      factor <= 23'(c2);
      coordinate <= local_3;
      coefficient <= 24'(c1);
      factor_second <= 1'b0;
    end else if (second_pass) begin
      factor <= sum_top[22:0];
      coefficient <= c0;
      factor_second <= 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    partial_low <= factor * $signed({1'b0, coordinate[5:0]});
    partial_middle <= factor * $signed({1'b0, coordinate[10:6]});
    partial_high <= factor * $signed({1'b0, coordinate[15:11]});
    if (factor_second) begin
      partial_addend <= {coefficient, 1'b0};
    end else begin
      partial_addend <= 25'(coefficient);
    end
  end

  // The operands are reloaded by the next point in the cycle after the second
  // pass's products, so the coefficient travels with the products.
  assign sum = 25'((41'(partial_low) + (41'(partial_middle) <<< 6) + (41'(partial_high) <<< 11) + (41'(partial_addend) <<< 16)) >>> 16);

  always_ff @(posedge gclk) begin
    sum_top <= sum;
  end

  // sign and magnitude of z in units of 2^-20
  logic valid_magnitude;
  logic sign_magnitude;
  logic [23:0] magnitude;
  logic signed [23:0] z_fixed;

  assign z_fixed = sum_top[24:1];

  always_ff @(posedge gclk) begin
    if (rst) begin
      negate <= 8'd0;
    end else begin
      negate <= {negate[6:0], valid_1 & negative_1};
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      valid_magnitude <= 1'b0;
    end else begin
      valid_magnitude <= pass[5];
    end
    sign_magnitude <= z_fixed[23] ^ negate[7];
    if (z_fixed[23]) begin
      magnitude <= 24'd0 - z_fixed;
    end else begin
      magnitude <= z_fixed;
    end
  end

  // FP32 of magnitude 2^-20
  logic [4:0] top_bit;
  logic [22:0] aligned;

  always_comb begin
    top_bit = 5'd0;
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      if (magnitude[bit_index]) begin
        top_bit = 5'(bit_index);
      end
    end
  end

  assign aligned = 23'(magnitude << (5'd23 - top_bit));

  always_ff @(posedge gclk) begin
    if (rst) begin
      z_valid <= 1'b0;
    end else begin
      z_valid <= valid_magnitude;
    end
    if (magnitude == 24'd0) begin
      z <= 32'd0;
    end else begin
      z <= {sign_magnitude, 8'(top_bit) + 8'd107, aligned};
    end
  end

  assign active = rst | point_valid | valid_1 | valid_2 | valid_3 | (|pass) | valid_magnitude | z_valid
                | tab_valid | table_read | table_write | tab_done;

  // The checks start once a reset has been seen, since before it the flops
  // hold whatever power-up left in them.
`ifndef SYNTHESIS
  // The reset comes through registers that start random as well, so it
  // counts as seen only after eight cycles high.
  logic reset_seen = 1'b0;
  int reset_cycles = 0;

  always_ff @(posedge clk) begin
    reset_cycles <= rst ? reset_cycles + 1 : 0;
    if (rst && reset_cycles >= 7) begin
      reset_seen <= 1'b1;
    end
  end

  point_spacing: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    !(point_valid && (valid_1 || valid_2 || valid_3)));

  table_idle: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    !(tab_valid && (valid_1 || valid_2 || valid_3 || (|pass) || table_read || table_write)));

  table_before_points: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    !(point_valid && (table_read || table_write)));
`endif

endmodule
