// FP32 to fixed point with 24 fraction bits, magnitude truncated. A value that
// converts has at most 48 magnitude bits, so the 49-bit result sign-extends to
// the 64-bit format of the sums.
module mce_fp_fix (
  input  logic clk,
  input  logic [31:0] value,
  output logic [48:0] fixed,
  output logic invalid
);

  logic [7:0] exponent;
  logic [47:0] widened;
  logic [5:0] shift;
  logic [47:0] magnitude;
  logic [47:0] magnitude_q;
  logic sign_q;
  logic invalid_q;

  // align
  assign exponent = value[30:23];
  assign widened = {1'b1, value[22:0], 24'd0};
  assign shift = 6'(8'd150 - exponent);

  always_comb begin
    if (exponent < 8'd102) begin
      magnitude = 48'd0;
    end else begin
      magnitude = widened >> shift;
    end
  end

  always_ff @(posedge clk) begin
    magnitude_q <= magnitude;
    sign_q <= value[31];
    invalid_q <= exponent >= 8'd151;
  end

  // apply sign
  always_ff @(posedge clk) begin
    if (sign_q) begin
      fixed <= 49'd0 - {1'b0, magnitude_q};
    end else begin
      fixed <= {1'b0, magnitude_q};
    end
    invalid <= invalid_q;
  end

endmodule
