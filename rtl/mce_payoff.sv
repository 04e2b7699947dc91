// Payoff and Greek sums of the slice. Every path step from the stepper takes S = exp(x)
// through a fixed schedule: the barrier test and the Asian sum at each step, and at the
// path's last step the strike test, the European, barrier, delta and vega values and the
// asian value. A path end adds its five values into the job sums through one adder while
// the sums rotate in a five-word ring, and a block that ends a job rotates the ring once
// more onto the acc_ outputs, followed by the two counts.
module mce_payoff
  import mce_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_en,

  input  logic be_start,
  input  logic be_buffer,
  /* verilator lint_off UNUSEDSIGNAL */
  input  job_params_t be_params,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic be_first,
  input  logic be_last,
  input  logic [1:0] be_entry,

  input  logic st_valid,
  input  logic st_buffer,
  input  logic [1:0] st_path,
  input  logic st_step_last,
  input  logic [31:0] st_x,
  input  logic [31:0] st_tx,
  input  logic st_invalid,

  output logic acc_valid,
  output logic [2:0] acc_field,
  output logic [1:0] acc_entry,
  output logic [63:0] acc_data,

  output logic busy
);

  // Schedule, in cycles after st_valid:
  //   0      x enters the exponential
  //   3      x log2 e enters the integer part
  //   11     S leaves it; fix(S) and S T_x start
  //   12     barrier and strike compares, S - K and fix(K) start
  //   13     Asian sum and path flags updated
  //   14     asian value; fix(S T_x) starts
  //   15     fix(S - K) starts
  //   16-17  vega and European values
  //   18-22  ring adds European, Asian, barrier, delta, vega
  //   23-29  sums and counts posted after the block's last path end
  // Steps arrive every 8 cycles, so the shared fix() unit (cycles 11 to 15),
  // the integer part of the exponential (3 to 10) and the ring (18 to 22)
  // never see two steps at once, and the multiplier is free at cycle 11.

  logic gclk;
  logic active;

  mce_clock_gate u_gate (
    .clk(clk),
    .enable(active),
    .test_enable(test_en),
    .gclk(gclk)
  );

  // per-block parameters, by buffer bit
  logic [31:0] strike [2];
  logic [31:0] barrier [2];
  logic [1:0] block_first;
  logic [1:0] block_last;
  logic [1:0] block_entry [2];
  logic [1:0] block_open;

  always_ff @(posedge gclk) begin
    if (be_start) begin
      strike[be_buffer] <= be_params.strike;
      barrier[be_buffer] <= be_params.barrier;
      block_first[be_buffer] <= be_first;
      block_last[be_buffer] <= be_last;
      block_entry[be_buffer] <= be_entry;
    end
  end

  // step timing
  logic [17:1] age;

  always_ff @(posedge gclk) begin
    if (rst) begin
      age <= '0;
    end else begin
      age <= {age[16:1], st_valid};
    end
  end

  // step control, moved on after 7 cycles to make room for the next step
  logic buffer_early;
  logic [1:0] path_early;
  logic last_early;
  logic invalid_early;
  logic [31:0] tangent_early;
  logic buffer_late;
  logic [1:0] path_late;
  logic last_late;
  logic invalid_late;
  logic [31:0] tangent_late;

  always_ff @(posedge gclk) begin
    if (st_valid) begin
      buffer_early <= st_buffer;
      path_early <= st_path;
      last_early <= st_step_last;
      invalid_early <= st_invalid;
    end
    if (st_valid && st_step_last) begin
      tangent_early <= st_tx;
    end
    if (age[7]) begin
      buffer_late <= buffer_early;
      path_late <= path_early;
      last_late <= last_early;
      invalid_late <= invalid_early;
    end
    if (age[7] && last_early) begin
      tangent_late <= tangent_early;
    end
  end

  // S = exp(x). The multiplier that forms x log2 e also forms S T_x at a
  // path's last step, 11 cycles after its st_valid, when no step can start.
  localparam logic [31:0] LOG2E = 32'h3FB8AA3B;

  logic vega_turn;
  logic [31:0] multiplicand;
  logic [31:0] multiplier;
  logic [31:0] product;
  logic [31:0] price;

  assign vega_turn = age[11] & last_late;
  assign multiplicand = vega_turn ? price : st_x;
  assign multiplier = vega_turn ? tangent_late : LOG2E;

  mce_fp_mul u_multiply (
    .clk(gclk),
    .a(multiplicand),
    .b(multiplier),
    .y(product)
  );

  mce_exp u_exp (
    .clk(gclk),
    .start(age[3]),
    .scaled(product),
    .result(price)
  );

  logic [31:0] price_held;

  always_ff @(posedge gclk) begin
    if (age[11]) begin
      price_held <= price;
    end
  end

  // S - K
  logic [31:0] euro_difference;
  logic [31:0] block_strike;
  logic [31:0] block_barrier;

  assign block_strike = strike[buffer_late];
  assign block_barrier = barrier[buffer_late];

  mce_fp_add u_euro (
    .clk(gclk),
    .a(price_held),
    .b(block_strike),
    .sub(1'b1),
    .y(euro_difference)
  );

  // barrier and strike compares
  // An unordered strike compare needs a NaN S or K, and fix() of either already
  // marks the path invalid, so only the barrier's unordered result is kept.
  logic barrier_less_unused;
  logic barrier_eq;
  logic barrier_gt;
  logic barrier_un;
  logic strike_less_unused;
  logic strike_equal_unused;
  logic strike_gt;
  logic strike_unordered_unused;

  mce_fp_cmp u_barrier (
    .a(price_held),
    .b(block_barrier),
    .lt(barrier_less_unused),
    .eq(barrier_eq),
    .gt(barrier_gt),
    .un(barrier_un)
  );

  mce_fp_cmp u_strike (
    .a(price_held),
    .b(block_strike),
    .lt(strike_less_unused),
    .eq(strike_equal_unused),
    .gt(strike_gt),
    .un(strike_unordered_unused)
  );

  logic knock;
  logic knock_unordered;
  logic above;

  always_ff @(posedge gclk) begin
    knock <= barrier_gt | barrier_eq;
    knock_unordered <= barrier_un;
    above <= strike_gt;
  end

  // shared fix() unit
  logic [31:0] fix_input;
  logic [48:0] fixed;
  logic fix_invalid;

  always_comb begin
    fix_input = price;
    if (age[12]) begin
      fix_input = block_strike;
    end
    if (age[14]) begin
      fix_input = product;
    end
    if (age[15]) begin
      fix_input = euro_difference;
    end
  end

  mce_fp_fix u_fix (
    .clk(gclk),
    .value(fix_input),
    .fixed(fixed),
    .invalid(fix_invalid)
  );

  // Asian sums and path flags
  // A valid path's fix(S) is below 2^48, so 128 of them fit in 55 bits, and
  // the upper bits of the 64-bit sum would only ever hold zeros.
  logic [54:0] asian_sum [4];
  logic [3:0] knocked;
  logic [3:0] broken;
  logic [54:0] asian_current;
  logic [54:0] asian_next;
  logic [47:0] asian_average;
  logic path_knocked;
  logic path_broken;

  always_ff @(posedge gclk) begin
    if (age[12]) begin
      asian_current <= asian_sum[path_late];
    end
  end

  assign asian_next = asian_current + 55'(signed'(fixed));
  assign path_knocked = knocked[path_late] | knock;
  assign path_broken = broken[path_late] | knock_unordered | fix_invalid | invalid_late;

  always_ff @(posedge gclk) begin
    if (rst) begin
      knocked <= '0;
      broken <= '0;
      for (int path = 0; path < 4; path++) begin
        asian_sum[path] <= '0;
      end
    end else if (age[13]) begin
      knocked[path_late] <= path_knocked & ~last_late;
      broken[path_late] <= path_broken & ~last_late;
      if (last_late) begin
        asian_sum[path_late] <= '0;
      end else begin
        asian_sum[path_late] <= asian_next;
      end
    end
  end

  // path end values
  logic end_valid;
  logic end_knocked;
  logic end_invalid;
  logic end_above;
  logic end_clear;
  logic end_post;
  logic end_final;
  logic end_buffer;
  logic [1:0] end_entry;
  logic [48:0] delta;
  logic [49:0] asian;
  logic [48:0] vega;
  logic [48:0] euro;
  logic [49:0] asian_difference;

  always_ff @(posedge gclk) begin
    if (age[13] && last_late) begin
      asian_average <= asian_next[54:7];
    end
  end

  assign asian_difference = {2'b0, asian_average} - 50'(signed'(fixed));

  always_ff @(posedge gclk) begin
    if (rst) begin
      end_valid <= 1'b0;
    end else if (age[13]) begin
      end_valid <= last_late;
    end
    if (age[13] && last_late) begin
      end_knocked <= path_knocked;
      end_above <= above;
      end_clear <= block_first[buffer_late] && path_late == 2'd0;
      end_post <= block_last[buffer_late] && path_late == 2'd3;
      end_final <= path_late == 2'd3;
      end_buffer <= buffer_late;
      end_entry <= block_entry[buffer_late];
      if (above) begin
        delta <= fixed;
      end else begin
        delta <= '0;
      end
      end_invalid <= path_broken;
    end
    if (age[14] && end_valid) begin
      end_invalid <= end_invalid | fix_invalid;
    end
    if (age[16] && end_valid) begin
      end_invalid <= end_invalid | (end_above & fix_invalid);
    end
    if (age[14] && end_valid) begin
      if (asian_difference[49]) begin
        asian <= '0;
      end else begin
        asian <= asian_difference;
      end
    end
    if (age[16] && end_valid) begin
      if (end_above) begin
        vega <= fixed;
      end else begin
        vega <= '0;
      end
    end
    if (age[17] && end_valid) begin
      if (end_above) begin
        euro <= fixed;
      end else begin
        euro <= '0;
      end
    end
  end

  // job sums ring
  logic ring_load;
  logic ring_active;
  logic [2:0] ring_step;
  logic ring_valid;
  logic ring_clear;
  logic ring_post;
  logic path_valid;
  logic [63:0] ring [5];
  logic [49:0] addend;
  logic [63:0] ring_head;
  logic [31:0] valid_count;
  logic [31:0] invalid_count;
  logic post_active;
  logic [2:0] post_step;

  assign ring_load = age[17] & end_valid;
  assign path_valid = ~(end_invalid | (end_above & fix_invalid));

  always_ff @(posedge gclk) begin
    if (rst) begin
      ring_active <= 1'b0;
      ring_step <= 3'd0;
    end else if (ring_load) begin
      ring_active <= 1'b1;
      ring_step <= 3'd0;
    end else if (ring_active) begin
      ring_active <= ring_step != 3'd4;
      ring_step <= ring_step + 3'd1;
    end
    if (ring_load) begin
      ring_valid <= path_valid;
      ring_clear <= end_clear;
      ring_post <= end_post;
    end
  end

  // The addend is registered a cycle ahead of the ring adder, which then has
  // only the clear gate in front of it.
  always_ff @(posedge gclk) begin
    if (ring_load) begin
      if (path_valid && end_above) begin
        addend <= 50'(signed'(fixed));
      end else begin
        addend <= '0;
      end
    end else if (ring_active) begin
      if (!ring_valid) begin
        addend <= '0;
      end else begin
        case (ring_step)
          3'd0: addend <= asian;
          3'd1: addend <= end_knocked ? 50'd0 : 50'(signed'(euro));
          3'd2: addend <= 50'(signed'(delta));
          default: addend <= 50'(signed'(vega));
        endcase
      end
    end
  end

  assign ring_head = ring_clear ? 64'd0 : ring[0];

  always_ff @(posedge gclk) begin
    if (ring_active || (post_active && post_step < 3'd5)) begin
      for (int word = 0; word < 4; word++) begin
        ring[word] <= ring[word + 1];
      end
    end
    if (ring_active) begin
      ring[4] <= ring_head + 64'(signed'(addend));
    end else if (post_active && post_step < 3'd5) begin
      ring[4] <= ring[0];
    end
  end

  always_ff @(posedge gclk) begin
    if (ring_active && ring_step == 3'd0) begin
      if (ring_clear) begin
        valid_count <= {31'd0, ring_valid};
        invalid_count <= {31'd0, ~ring_valid};
      end else begin
        valid_count <= valid_count + {31'd0, ring_valid};
        invalid_count <= invalid_count + {31'd0, ~ring_valid};
      end
    end
  end

  // sums out
  always_ff @(posedge gclk) begin
    if (rst) begin
      post_active <= 1'b0;
      post_step <= 3'd0;
    end else if (ring_active && ring_step == 3'd4) begin
      post_active <= ring_post;
      post_step <= 3'd0;
    end else if (post_active) begin
      post_active <= post_step != 3'd6;
      post_step <= post_step + 3'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (ring_load) begin
      acc_entry <= end_entry;
    end
  end

  assign acc_valid = post_active;
  assign acc_field = post_step;

  always_comb begin
    case (post_step)
      3'd5: acc_data = {32'd0, valid_count};
      3'd6: acc_data = {32'd0, invalid_count};
      default: acc_data = ring[0];
    endcase
  end

  // block tracking
  always_ff @(posedge gclk) begin
    if (rst) begin
      block_open <= '0;
    end else begin
      if (ring_load && end_final) begin
        block_open[end_buffer] <= 1'b0;
      end
      if (be_start) begin
        block_open[be_buffer] <= 1'b1;
      end
    end
  end

  assign busy = (|block_open) | (|age) | ring_active | post_active;
  assign active = rst | be_start | st_valid | busy;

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

  step_spacing: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    !(st_valid && (|age[7:1])));

  multiplier_free: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    !(st_valid && vega_turn));

  ring_free: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    !(ring_load && (ring_active || post_active)));
`endif

endmodule
