// FP32 exponential 2^y of y = x log2 e, which the caller forms with its own FP32
// multiplier: a table of 2^(i/64) times a quadratic in the remainder. One
// multiply-add unit serves the three integer products in turn, two cycles apart,
// so a start must come at least seven cycles after the previous one, and the
// result follows it by eight cycles.
module mce_exp (
  input  logic clk,
  input  logic start,
  input  logic [31:0] scaled,
  output logic [31:0] result
);

  localparam logic [24:0] LN2 = 25'h162E430;

  localparam logic [1:0] KIND_NORMAL = 2'd0;
  localparam logic [1:0] KIND_NAN = 2'd1;
  localparam logic [1:0] KIND_INF = 2'd2;
  localparam logic [1:0] KIND_ZERO = 2'd3;

  // floor(y 2^24), split into n, i and g
  logic sign;
  logic [7:0] exponent;
  logic [23:0] significand;
  logic [23:0] operand;
  logic [7:0] shift;
  logic [30:0] shifted;
  logic [31:0] floor_fixed;
  logic [1:0] kind;

  assign sign = scaled[31];
  assign exponent = scaled[30:23];
  assign significand = {1'b1, scaled[22:0]};
  assign shift = 8'd133 - exponent;

  // For a negative y we use floor(-a / 2^s) = ~((a - 1) >> s), so no adder
  // follows the shifter. With a = M 2^7, a - 1 is (M - 1) followed by seven ones.
  always_comb begin
    if (sign) begin
      operand = significand - 24'd1;
    end else begin
      operand = significand;
    end
    if (exponent == 8'd0) begin
      shifted = 31'd0;
    end else if (shift > 8'd30) begin
      shifted = 31'd0;
    end else begin
      shifted = {operand, {7{sign}}} >> shift[4:0];
    end
    if (sign && exponent != 8'd0) begin
      floor_fixed = ~{1'b0, shifted};
    end else begin
      floor_fixed = {1'b0, shifted};
    end
  end

  always_comb begin
    if (exponent == 8'hFF && scaled[22:0] != 23'd0) begin
      kind = KIND_NAN;
    end else if (!sign && scaled[30:0] >= 31'h43000000) begin
      kind = KIND_INF;
    end else if (sign && scaled[30:0] > 31'h42FC0000) begin
      kind = KIND_ZERO;
    end else begin
      kind = KIND_NORMAL;
    end
  end

  // These hold until the result is packed, seven cycles on.
  logic [7:0] power;
  logic [5:0] index;
  logic [17:0] remainder;
  logic [1:0] result_kind;

  always_ff @(posedge clk) begin
    if (start) begin
      power <= floor_fixed[31:24];
      index <= floor_fixed[23:18];
      remainder <= floor_fixed[17:0];
      result_kind <= kind;
    end
  end

  // 2^(i/64) in units of 2^-23
  // Every entry has bit 23 set, so only the 23 bits below it are held.
  logic [23:0] table_value;
  logic [22:0] table_held;

  always_comb begin
    case (index)
      6'd0: table_value = 24'h800000;
      6'd1: table_value = 24'h8164D2;
      6'd2: table_value = 24'h82CD87;
      6'd3: table_value = 24'h843A29;
      6'd4: table_value = 24'h85AAC3;
      6'd5: table_value = 24'h871F62;
      6'd6: table_value = 24'h88980F;
      6'd7: table_value = 24'h8A14D5;
      6'd8: table_value = 24'h8B95C2;
      6'd9: table_value = 24'h8D1ADF;
      6'd10: table_value = 24'h8EA43A;
      6'd11: table_value = 24'h9031DC;
      6'd12: table_value = 24'h91C3D3;
      6'd13: table_value = 24'h935A2B;
      6'd14: table_value = 24'h94F4F0;
      6'd15: table_value = 24'h96942D;
      6'd16: table_value = 24'h9837F0;
      6'd17: table_value = 24'h99E046;
      6'd18: table_value = 24'h9B8D3A;
      6'd19: table_value = 24'h9D3EDA;
      6'd20: table_value = 24'h9EF532;
      6'd21: table_value = 24'hA0B051;
      6'd22: table_value = 24'hA27043;
      6'd23: table_value = 24'hA43516;
      6'd24: table_value = 24'hA5FED7;
      6'd25: table_value = 24'hA7CD94;
      6'd26: table_value = 24'hA9A15B;
      6'd27: table_value = 24'hAB7A3A;
      6'd28: table_value = 24'hAD583F;
      6'd29: table_value = 24'hAF3B79;
      6'd30: table_value = 24'hB123F6;
      6'd31: table_value = 24'hB311C4;
      6'd32: table_value = 24'hB504F3;
      6'd33: table_value = 24'hB6FD92;
      6'd34: table_value = 24'hB8FBAF;
      6'd35: table_value = 24'hBAFF5B;
      6'd36: table_value = 24'hBD08A4;
      6'd37: table_value = 24'hBF179A;
      6'd38: table_value = 24'hC12C4D;
      6'd39: table_value = 24'hC346CD;
      6'd40: table_value = 24'hC5672A;
      6'd41: table_value = 24'hC78D75;
      6'd42: table_value = 24'hC9B9BE;
      6'd43: table_value = 24'hCBEC15;
      6'd44: table_value = 24'hCE248C;
      6'd45: table_value = 24'hD06334;
      6'd46: table_value = 24'hD2A81E;
      6'd47: table_value = 24'hD4F35B;
      6'd48: table_value = 24'hD744FD;
      6'd49: table_value = 24'hD99D16;
      6'd50: table_value = 24'hDBFBB8;
      6'd51: table_value = 24'hDE60F5;
      6'd52: table_value = 24'hE0CCDF;
      6'd53: table_value = 24'hE33F89;
      6'd54: table_value = 24'hE5B907;
      6'd55: table_value = 24'hE8396A;
      6'd56: table_value = 24'hEAC0C7;
      6'd57: table_value = 24'hED4F30;
      6'd58: table_value = 24'hEFE4BA;
      6'd59: table_value = 24'hF28177;
      6'd60: table_value = 24'hF5257D;
      6'd61: table_value = 24'hF7D0DF;
      6'd62: table_value = 24'hFA83B3;
      default: table_value = 24'hFD3E0C;
    endcase
  end

  // multiply-add passes, each (a b + c 2^25) >> 25:
  //   1  h = g ln2 2^-24          a = ln2 2^25, b = g
  //   2  p - 2^24 = h + h^2 2^-25  a = h, b = h, c = h
  //   3  M = ROM[i] p 2^-24        a = 2 ROM[i], b = p - 2^24, c = ROM[i]
  logic [6:0] phase;
  logic [24:0] wide;
  logic [17:0] narrow;
  logic [23:0] carry_in;
  logic [30:0] partial_low;
  logic [30:0] partial_middle;
  logic [30:0] partial_high;
  logic [23:0] partial_addend;
  logic [24:0] product;

  always_ff @(posedge clk) begin
    phase <= {phase[5:0], start};
    if (phase[3]) begin
      table_held <= table_value[22:0];
    end
  end

  always_comb begin
    if (phase[0]) begin
      wide = LN2;
      narrow = remainder;
      carry_in = 24'd0;
    end else if (phase[4]) begin
      wide = {1'b1, table_held, 1'b0};
      narrow = product[17:0];
      carry_in = {1'b1, table_held};
    end else begin
      wide = {7'd0, product[17:0]};
      narrow = product[17:0];
      carry_in = {6'd0, product[17:0]};
    end
  end

  always_ff @(posedge clk) begin
    partial_low <= {6'd0, wide} * {25'd0, narrow[5:0]};
    partial_middle <= {6'd0, wide} * {25'd0, narrow[11:6]};
    partial_high <= {6'd0, wide} * {25'd0, narrow[17:12]};
    partial_addend <= carry_in;
  end

  always_ff @(posedge clk) begin
    product <= 25'(({19'd0, partial_low} + {13'd0, partial_middle, 6'd0} + {7'd0, partial_high, 12'd0} + {1'b0, partial_addend, 25'd0}) >> 25);
  end

  // pack
  logic [7:0] biased;

  always_comb begin
    if (product[24]) begin
      biased = power + 8'd128;
    end else begin
      biased = power + 8'd127;
    end
  end

  always_ff @(posedge clk) begin
    if (phase[6]) begin
      case (result_kind)
        KIND_NAN: result <= 32'h7FC00000;
        KIND_INF: result <= 32'h7F800000;
        KIND_ZERO: result <= 32'h00000000;
        default: begin
          if (biased == 8'hFF) begin
            result <= 32'h7F800000;
          end else if (product[24]) begin
            result <= {1'b0, biased, product[23:1]};
          end else begin
            result <= {1'b0, biased, product[22:0]};
          end
        end
      endcase
    end
  end

endmodule
