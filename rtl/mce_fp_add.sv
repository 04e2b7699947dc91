// FP32 adder, three cycles, y = a + b or a - b
module mce_fp_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic        sub,
  output logic [31:0] y
);

  // Operands are ordered by magnitude in the first cycle and the smaller one
  // is aligned there, with both shift directions built in parallel so the
  // order only picks the result. The sum and its leading-zero count follow,
  // then normalisation and rounding.

  // unpack
  logic        sign_a;
  logic        sign_b;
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

  assign sign_a = a[31];
  assign sign_b = b[31] ^ sub;
  assign exp_a = a[30:23];
  assign exp_b = b[30:23];
  assign zero_a = exp_a == 8'd0;
  assign zero_b = exp_b == 8'd0;
  assign inf_a = (&exp_a) & (a[22:0] == 23'd0);
  assign inf_b = (&exp_b) & (b[22:0] == 23'd0);
  assign nan_a = (&exp_a) & (a[22:0] != 23'd0);
  assign nan_b = (&exp_b) & (b[22:0] != 23'd0);
  assign sig_a = zero_a ? 24'd0 : {1'b1, a[22:0]};
  assign sig_b = zero_b ? 24'd0 : {1'b1, b[22:0]};

  // magnitude order
  logic a_not_below;
  logic a_below;
  logic [30:0] magnitude_sum_unused;

  mce_fp_prefix_add #(.WIDTH(31)) u_order (
    .a(a[30:0]),
    .b(~b[30:0]),
    .carry_in(1'b1),
    .sum(magnitude_sum_unused),
    .carry_out(a_not_below)
  );

  assign a_below = ~a_not_below;

  // exponent differences both ways
  logic [7:0] diff_ab;
  logic [7:0] diff_ba;
  logic       carry_ab_unused;
  logic       carry_ba_unused;

  mce_fp_prefix_add #(.WIDTH(8)) u_diff_ab (
    .a(exp_a),
    .b(~exp_b),
    .carry_in(1'b1),
    .sum(diff_ab),
    .carry_out(carry_ab_unused)
  );

  mce_fp_prefix_add #(.WIDTH(8)) u_diff_ba (
    .a(exp_b),
    .b(~exp_a),
    .carry_in(1'b1),
    .sum(diff_ba),
    .carry_out(carry_ba_unused)
  );

  // shift amounts, held at 26 where the operand only leaves a sticky bit
  logic [4:0] shift_b;
  logic [4:0] shift_a;

  assign shift_b = (diff_ab > 8'd26) ? 5'd26 : diff_ab[4:0];
  assign shift_a = (diff_ba > 8'd26) ? 5'd26 : diff_ba[4:0];

  // alignment, 24 significand bits, guard and round
  logic [25:0] shifted_a;
  logic [25:0] shifted_b;

  assign shifted_a = {sig_a, 2'd0} >> shift_a;
  assign shifted_b = {sig_b, 2'd0} >> shift_b;

  // sticky from the trailing-zero count: bit k of the significand goes below
  // the round bit when k + 3 <= shift
  logic [23:0] reversed_a;
  logic [23:0] reversed_b;
  logic [4:0]  trailing_a;
  logic [4:0]  trailing_b;
  logic        sticky_a;
  logic        sticky_b;

  for (genvar i = 0; i < 24; i++) begin : g_reverse
    assign reversed_a[i] = sig_a[23 - i];
    assign reversed_b[i] = sig_b[23 - i];
  end

  mce_fp_lzc #(.WIDTH(24)) u_trailing_a (
    .value(reversed_a),
    .count(trailing_a)
  );

  mce_fp_lzc #(.WIDTH(24)) u_trailing_b (
    .value(reversed_b),
    .count(trailing_b)
  );

  assign sticky_a = ({1'b0, trailing_a} + 6'd3) <= {1'b0, shift_a};
  assign sticky_b = ({1'b0, trailing_b} + 6'd3) <= {1'b0, shift_b};

  // stage 1
  logic [23:0] s1_sig_big;
  logic [26:0] s1_small;
  logic [7:0]  s1_exp_big;
  logic        s1_sign_big;
  logic        s1_subtract;
  logic        s1_zero_sign;
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_inf_sign;

  always_ff @(posedge clk) begin
    s1_sig_big <= a_below ? sig_b : sig_a;
    s1_small <= a_below ? {shifted_a, sticky_a} : {shifted_b, sticky_b};
    s1_exp_big <= a_below ? exp_b : exp_a;
    s1_sign_big <= a_below ? sign_b : sign_a;
    s1_subtract <= sign_a ^ sign_b;
    s1_zero_sign <= sign_a & sign_b;
    s1_nan <= nan_a | nan_b | (inf_a & inf_b & (sign_a ^ sign_b));
    s1_inf <= inf_a | inf_b;
    s1_inf_sign <= inf_a ? sign_a : sign_b;
  end

  // add or subtract; the big operand is never below the small one
  logic [26:0] sum_low;
  logic        sum_carry;
  logic [27:0] sum;
  logic [4:0]  leading;

  mce_fp_prefix_add #(.WIDTH(27)) u_sum (
    .a({s1_sig_big, 3'd0}),
    .b(s1_subtract ? ~s1_small : s1_small),
    .carry_in(s1_subtract),
    .sum(sum_low),
    .carry_out(sum_carry)
  );

  assign sum = {sum_carry & ~s1_subtract, sum_low};

  mce_fp_lzc #(.WIDTH(28)) u_leading (
    .value(sum),
    .count(leading)
  );

  // A left shift of three or more follows a cancellation that left nothing
  // below the round bit, so only shifts of 0, 1 and 2 can round. Their
  // decisions and the carries into the exponent are prepared here beside the
  // count.
  logic [2:0] round_at;
  logic [2:0] carry_at;

  assign round_at[0] = sum[3] & ((|sum[2:0]) | sum[4]);
  assign round_at[1] = sum[2] & ((|sum[1:0]) | sum[3]);
  assign round_at[2] = sum[1] & (sum[0] | sum[2]);
  assign carry_at[0] = round_at[0] & (&sum[26:4]);
  assign carry_at[1] = round_at[1] & (&sum[25:3]);
  assign carry_at[2] = round_at[2] & (&sum[24:2]);

  // stage 2
  logic [27:0] s2_sum;
  logic [4:0]  s2_leading;
  logic [2:0]  s2_round_at;
  logic [2:0]  s2_carry_at;
  logic [8:0]  s2_exp_next;
  logic [8:0]  s2_exp_up;
  logic        s2_sign_big;
  logic        s2_zero_sign;
  logic        s2_nan;
  logic        s2_inf;
  logic        s2_inf_sign;

  always_ff @(posedge clk) begin
    s2_sum <= sum;
    s2_leading <= leading;
    s2_round_at <= round_at;
    s2_carry_at <= carry_at;
    s2_exp_next <= {1'b0, s1_exp_big} + 9'd1;
    s2_exp_up <= {1'b0, s1_exp_big} + 9'd2;
    s2_sign_big <= s1_sign_big;
    s2_zero_sign <= s1_zero_sign;
    s2_nan <= s1_nan;
    s2_inf <= s1_inf;
    s2_inf_sign <= s1_inf_sign;
  end

  // normalise
  logic [22:0] normal;
  logic        exact_zero;
  logic        round_up;
  logic        carry;

  assign normal = 23'((s2_sum << s2_leading) >> 4);
  assign exact_zero = s2_leading == 5'd28;
  assign round_up = (s2_leading < 5'd3) & s2_round_at[s2_leading[1:0]];
  assign carry = (s2_leading < 5'd3) & s2_carry_at[s2_leading[1:0]];

  // biased exponent before rounding, and one above for a rounding carry
  logic [9:0] exponent;
  logic [9:0] exponent_up;
  logic       exponent_carry_unused;
  logic       exponent_up_carry_unused;

  mce_fp_prefix_add #(.WIDTH(10)) u_exponent (
    .a({1'b0, s2_exp_next}),
    .b(~{5'd0, s2_leading}),
    .carry_in(1'b1),
    .sum(exponent),
    .carry_out(exponent_carry_unused)
  );

  mce_fp_prefix_add #(.WIDTH(10)) u_exponent_up (
    .a({1'b0, s2_exp_up}),
    .b(~{5'd0, s2_leading}),
    .carry_in(1'b1),
    .sum(exponent_up),
    .carry_out(exponent_up_carry_unused)
  );

  // round; a carry out of the fraction moves into the exponent field
  logic [22:0] fraction_rounded;
  logic        fraction_carry_unused;
  logic [9:0]  exponent_final;

  mce_fp_prefix_add #(.WIDTH(23)) u_round (
    .a(normal),
    .b(23'd0),
    .carry_in(round_up),
    .sum(fraction_rounded),
    .carry_out(fraction_carry_unused)
  );

  assign exponent_final = carry ? exponent_up : exponent;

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
      y <= {s2_inf_sign, 8'hff, 23'd0};
    end else if (exact_zero) begin
      y <= {s2_zero_sign, 31'd0};
    end else if (flush) begin
      y <= {s2_sign_big, 31'd0};
    end else if (overflow) begin
      y <= {s2_sign_big, 8'hff, 23'd0};
    end else begin
      y <= {s2_sign_big, exponent_final[7:0], fraction_rounded};
    end
  end

endmodule
