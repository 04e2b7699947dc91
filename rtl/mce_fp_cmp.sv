// FP32 four-way compare
module mce_fp_cmp (
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        lt,
  output logic        eq,
  output logic        gt,
  output logic        un
);

  // Subnormals read as zeros, and zeros compare as positive.
  logic [30:0] magnitude_a;
  logic [30:0] magnitude_b;
  logic        zero_a;
  logic        zero_b;
  logic        negative_a;
  logic        negative_b;

  assign zero_a = a[30:23] == 8'd0;
  assign zero_b = b[30:23] == 8'd0;
  assign magnitude_a = zero_a ? 31'd0 : a[30:0];
  assign magnitude_b = zero_b ? 31'd0 : b[30:0];
  assign negative_a = a[31] & ~zero_a;
  assign negative_b = b[31] & ~zero_b;

  // magnitude order through a prefix carry tree
  logic        a_not_below;
  logic [30:0] difference_unused;
  logic        same;
  logic        below;
  logic        above;

  mce_fp_prefix_add #(.WIDTH(31)) u_order (
    .a(magnitude_a),
    .b(~magnitude_b),
    .carry_in(1'b1),
    .sum(difference_unused),
    .carry_out(a_not_below)
  );

  assign same = magnitude_a == magnitude_b;
  assign below = ~a_not_below;
  assign above = a_not_below & ~same;

  // decision
  assign un = ((&a[30:23]) & (a[22:0] != 23'd0)) | ((&b[30:23]) & (b[22:0] != 23'd0));
  assign eq = ~un & same & (negative_a == negative_b);
  assign lt = ~un & ((negative_a & ~negative_b) | (~negative_a & ~negative_b & below) | (negative_a & negative_b & above));
  assign gt = ~un & ((~negative_a & negative_b) | (~negative_a & ~negative_b & above) | (negative_a & negative_b & below));

endmodule
