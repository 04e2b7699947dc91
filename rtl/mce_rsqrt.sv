// Reciprocal square root, two integer Newton steps on one shared multiplier
module mce_rsqrt (
  input  logic        clk,
  input  logic        start,
  input  logic [30:0] x,
  output logic [31:0] y
);

  // One 26x24 multiplier (Booth tree in one cycle, final add in the next)
  // runs the six dependent products of both Newton steps. A computation
  // starts with start and its result appears in y 15 cycles later. Every
  // action is tied to the phase (cycles since start, mod 8), and the slots
  // of two overlapping computations never meet as long as starts come
  // exactly 8 cycles apart or at least 16 apart.
  //
  //   phase  new computation (started at phase 0)   previous one
  //   0      seed from ROM into both operands        tree of Y1*Y1
  //   1      tree of Y0*Y0                           A1 and mq into operands
  //   2      A0 and mq into operands                 tree of A1*mq
  //   3      tree of A0*mq                           B1 registered
  //   4      B0 registered                           C1 and Y1 into operands
  //   5      C0 and Y0 into operands                 tree of Y1*C1
  //   6      tree of Y0*C0                           Y2 into y
  //   7      Y1 into both operands

  // phase
  logic [2:0] phase;
  logic [2:0] phase_count;

  assign phase = start ? 3'd0 : phase_count;

  always_ff @(posedge clk) begin
    phase_count <= phase + 3'd1;
  end

  // seed table, floor(2^24 / sqrt((i + 0.5) / 32)) for i = 32 to 127; the
  // unused lower half repeats entries 32 to 63 so that it costs no logic
  function automatic logic [23:0] seed_value(int index);
    longint unsigned target;
    longint unsigned root;
    longint unsigned trial;
    target = (64'd1 << 54) / longint'(2 * index + 1);
    root = 0;
    for (int bit_index = 27; bit_index >= 0; bit_index--) begin
      trial = root | (64'd1 << bit_index);
      if (trial * trial <= target) begin
        root = trial;
      end
    end
    return root[23:0];
  endfunction

  logic [23:0] seeds [128];

  for (genvar i = 0; i < 128; i++) begin : g_seed
    localparam logic [23:0] SEED = seed_value((i < 32) ? i + 32 : i);

    assign seeds[i] = SEED;
  end

  // unpack; an odd exponent doubles the significand, and the result exponent
  // is 126 - floor(e / 2) biased, which is 190 - ceil(x[30:23] / 2)
  logic        exponent_odd;
  logic [24:0] scaled;
  logic [23:0] seed;
  logic [7:0]  exponent;
  logic        special;

  assign exponent_odd = ~x[23];
  assign scaled = exponent_odd ? {1'b1, x[22:0], 1'b0} : {2'b01, x[22:0]};
  assign seed = seeds[scaled[24:18]];
  assign exponent = 8'd190 - {1'b0, x[30:24]} - {7'd0, x[23]};
  assign special = (x[30:23] == 8'd0) | (&x[30:23]);

  // per-computation values, shifted at phase 0
  logic [24:0] scaled_new;
  logic [24:0] scaled_old;
  logic [7:0]  exponent_new;
  logic [7:0]  exponent_old;
  logic        special_new;
  logic        special_old;
  logic [23:0] first_estimate;
  logic [23:0] second_estimate;

  always_ff @(posedge clk) begin
    if (phase == 3'd0) begin
      scaled_new <= scaled;
      scaled_old <= scaled_new;
      exponent_new <= exponent;
      exponent_old <= exponent_new;
      special_new <= special;
      special_old <= special_new;
      first_estimate <= seed;
    end
  end

  // multiplier
  logic [25:0] wide;
  logic [23:0] narrow;
  logic [49:0] sum_row;
  logic [49:0] carry_row;
  logic [49:0] tree_sum;
  logic [49:0] tree_carry;

  mce_fp_booth #(.A_WIDTH(26), .B_WIDTH(24)) u_tree (
    .a(wide),
    .b(narrow),
    .sum_row(tree_sum),
    .carry_row(tree_carry)
  );

  always_ff @(posedge clk) begin
    sum_row <= tree_sum;
    carry_row <= tree_carry;
  end

  logic [48:23] product;
  logic        product_top_unused;
  logic [22:0] product_low_unused;
  logic        product_carry_unused;

  mce_fp_prefix_add #(.WIDTH(50)) u_product (
    .a(sum_row),
    .b(carry_row),
    .carry_in(1'b0),
    .sum({product_top_unused, product, product_low_unused}),
    .carry_out(product_carry_unused)
  );

  // B = (A * mq) >> 23, then C = 3 * 2^24 - B
  logic [24:0] newton_b;
  logic [25:0] newton_c;
  logic        newton_c_carry_unused;

  always_ff @(posedge clk) begin
    newton_b <= product[47:23];
  end

  mce_fp_prefix_add #(.WIDTH(26)) u_newton_c (
    .a(26'h3000000),
    .b(~{1'b0, newton_b}),
    .carry_in(1'b1),
    .sum(newton_c),
    .carry_out(newton_c_carry_unused)
  );

  // operands; those loaded in phases 3 and 6 reach no tree that is used
  always_ff @(posedge clk) begin
    case (phase)
      3'd0: begin
        wide <= {2'd0, seed};
        narrow <= seed;
      end
      3'd1: begin
        wide <= {1'b0, scaled_old};
        narrow <= product[47:24];
      end
      3'd2: begin
        wide <= {1'b0, scaled_new};
        narrow <= product[47:24];
      end
      3'd4: begin
        wide <= newton_c;
        narrow <= second_estimate;
      end
      3'd7: begin
        wide <= {2'd0, product[48:25]};
        narrow <= product[48:25];
      end
      default: begin
        wide <= newton_c;
        narrow <= first_estimate;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (phase == 3'd7) begin
      second_estimate <= product[48:25];
    end
  end

  // result; Y2 lies in [2^23, 2^24) for every significand, so the exponent
  // needs no correction
  always_ff @(posedge clk) begin
    if (phase == 3'd6) begin
      y <= special_old ? 32'd0 : {1'b0, exponent_old, product[47:25]};
    end
  end

endmodule
