// FP32 multiplier, three cycles
module mce_fp_mul (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] y
);

  // The first cycle reduces the 13 Booth partial products to two rows, the
  // second adds them and picks the significand, and the third rounds and
  // checks the exponent range.

  // unpack
  logic [7:0]  exp_a;
  logic [7:0]  exp_b;
  logic        zero_a;
  logic        zero_b;
  logic        inf_a;
  logic        inf_b;
  logic        nan_a;
  logic        nan_b;
  logic [23:0] sig_a;
  logic [23:0] sig_b;

  assign exp_a = a[30:23];
  assign exp_b = b[30:23];
  assign zero_a = exp_a == 8'd0;
  assign zero_b = exp_b == 8'd0;
  assign inf_a = (&exp_a) & (a[22:0] == 23'd0);
  assign inf_b = (&exp_b) & (b[22:0] == 23'd0);
  assign nan_a = (&exp_a) & (a[22:0] != 23'd0);
  assign nan_b = (&exp_b) & (b[22:0] != 23'd0);
  assign sig_a = {~zero_a, a[22:0]};
  assign sig_b = {~zero_b, b[22:0]};

  // partial products and carry-save tree
  logic [47:0] sum_row;
  logic [47:0] carry_row;

  mce_fp_booth #(.A_WIDTH(24), .B_WIDTH(24)) u_tree (
    .a(sig_a),
    .b(sig_b),
    .sum_row(sum_row),
    .carry_row(carry_row)
  );

  // exponent sum, biased twice
  logic [8:0] exp_sum;

  assign exp_sum = {1'b0, exp_a} + {1'b0, exp_b};

  // stage 1
  logic [47:0] s1_row0;
  logic [47:0] s1_row1;
  logic [8:0]  s1_exp_sum;
  logic        s1_sign;
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_zero;

  always_ff @(posedge clk) begin
    s1_row0 <= sum_row;
    s1_row1 <= carry_row;
    s1_exp_sum <= exp_sum;
    s1_sign <= a[31] ^ b[31];
    s1_nan <= nan_a | nan_b | (inf_a & zero_b) | (zero_a & inf_b);
    s1_inf <= inf_a | inf_b;
    s1_zero <= zero_a | zero_b;
  end

  // final add
  logic [47:0] product;
  logic        product_carry_unused;

  mce_fp_prefix_add #(.WIDTH(48)) u_product (
    .a(s1_row0),
    .b(s1_row1),
    .carry_in(1'b0),
    .sum(product),
    .carry_out(product_carry_unused)
  );

  // significand, guard and sticky for either position of the leading one
  logic        top;
  logic [22:0] fraction;
  logic        guard;
  logic        sticky;

  assign top = product[47];
  assign fraction = top ? product[46:24] : product[45:23];
  assign guard = top ? product[23] : product[22];
  assign sticky = (|product[21:0]) | (top & product[22]);

  // biased exponent, ten bits signed: exp_sum - 127 + top, and one above
  logic [9:0] exponent_low;
  logic [9:0] exponent_high;
  logic [9:0] exponent_higher;

  assign exponent_low = {1'b0, s1_exp_sum} - 10'd127;
  assign exponent_high = {1'b0, s1_exp_sum} - 10'd126;
  assign exponent_higher = {1'b0, s1_exp_sum} - 10'd125;

  // stage 2
  logic [22:0] s2_fraction;
  logic        s2_round_up;
  logic        s2_round_carry;
  logic [9:0]  s2_exponent;
  logic [9:0]  s2_exponent_up;
  logic        s2_sign;
  logic        s2_nan;
  logic        s2_inf;
  logic        s2_zero;

  always_ff @(posedge clk) begin
    s2_fraction <= fraction;
    s2_round_up <= guard & (sticky | fraction[0]);
    s2_round_carry <= guard & (&fraction);
    s2_exponent <= top ? exponent_high : exponent_low;
    s2_exponent_up <= top ? exponent_higher : exponent_high;
    s2_sign <= s1_sign;
    s2_nan <= s1_nan;
    s2_inf <= s1_inf;
    s2_zero <= s1_zero;
  end

  // round; a carry out of the fraction moves into the exponent field
  logic [22:0] fraction_rounded;
  logic        fraction_carry_unused;
  logic [9:0]  exponent_final;

  mce_fp_prefix_add #(.WIDTH(23)) u_round (
    .a(s2_fraction),
    .b(23'd0),
    .carry_in(s2_round_up),
    .sum(fraction_rounded),
    .carry_out(fraction_carry_unused)
  );

  assign exponent_final = s2_round_carry ? s2_exponent_up : s2_exponent;

  // range
  logic flush;
  logic overflow;

  assign flush = exponent_final[9] | (exponent_final == 10'd0);
  assign overflow = ~exponent_final[9] & (exponent_final[8] | (&exponent_final[7:0]));

  // stage 3
  always_ff @(posedge clk) begin
    if (s2_nan) begin
      y <= 32'h7fc00000;
    end else if (s2_inf) begin
      y <= {s2_sign, 8'hff, 23'd0};
    end else if (s2_zero | flush) begin
      y <= {s2_sign, 31'd0};
    end else if (overflow) begin
      y <= {s2_sign, 8'hff, 23'd0};
    end else begin
      y <= {s2_sign, exponent_final[7:0], fraction_rounded};
    end
  end

endmodule
