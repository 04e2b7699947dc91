// Kogge-Stone adder with carry in and carry out
module mce_fp_prefix_add #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  // The carry in sits below bit 0 as one more generate position.
  localparam int LEVELS = $clog2(WIDTH + 1);

  logic [WIDTH:0] propagate_bit;
  logic [WIDTH:0] generate_bit;

  assign propagate_bit = {a ^ b, 1'b0};
  assign generate_bit = {a & b, carry_in};

  // Groups that reach the carry-in position have no propagate left, so the
  // zeros shifted in below are exact.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;
    logic [WIDTH:0] previous_generate;
    logic [WIDTH:0] previous_propagate;
    logic [WIDTH:0] group_generate;

    if (level == 0) begin : g_first
      assign previous_generate = generate_bit;
      assign previous_propagate = propagate_bit;
    end else begin : g_next
      assign previous_generate = g_level[level - 1].group_generate;
      assign previous_propagate = g_level[level - 1].g_propagate.group_propagate;
    end

    assign group_generate = previous_generate | (previous_propagate & (previous_generate << SPAN));

    if (level < LEVELS - 1) begin : g_propagate
      logic [WIDTH:0] group_propagate;

      assign group_propagate = previous_propagate & (previous_propagate << SPAN);
    end
  end

  assign sum = propagate_bit[WIDTH:1] ^ g_level[LEVELS - 1].group_generate[WIDTH-1:0];
  assign carry_out = g_level[LEVELS - 1].group_generate[WIDTH];

endmodule
