// Heston path stepper: full-truncation Euler step of v and x with the vega tangents
module mce_stepper
  import mce_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,

  // block start
  input  logic         be_start,
  input  logic         be_buffer,
  input  job_params_t  be_params,

  // path buffer read port of the bridge
  output logic         rd_en,
  output logic         rd_buffer,
  output logic [7:0]   rd_addr,
  input  logic [127:0] rd_data,

  // path steps to the payoff
  output logic         st_valid,
  output logic         st_buffer,
  output logic [1:0]   st_path,
  output logic         st_step_last,
  output logic [31:0]  st_x,
  output logic [31:0]  st_tx,
  output logic         st_invalid,

  output logic         busy
);

  // A path step starts every 8 cycles (a beat), paths 0 to 3 in turn, and
  // every operation of a step has a fixed offset from that start, so each
  // unit repeats the same operation in the same slot (cycle mod 8) of every
  // beat. Operands are registered in the cycle that selects them, so a result
  // selected at offset t can be selected again at t + 4. The state v, T_v, x
  // and T_x passes through three registers shifted once a beat, which covers
  // the 32 cycles between two steps of a path.
  //
  //   slot   mul 0        mul 1        add 0          add 1          other
  //   0      m8@16 hdt*Tp              xn@24          txn@24         rsqrt(v)@0
  //   1      m2@9 rho*dWv m3@9 rhoc*dWp                              compare@9
  //   2      m4@10 hdt*vp              t1@10 theta-vp dWp@2
  //   3      m1@19 q*s    m7@19 q*ds   u1@19 v+e2     t4@19 T_v-m6
  //   4      m5@20 s*w    m9@20 ds*w   t3@20 x+t2     t5@20 T_x-m8   st_valid@28
  //   5      m6@13 kdt*Tp              dWv@5          w@13 m2+m3
  //   6      e2@14 kdt*t1 q@14 xi*dWv  t2@14 rdt-m4                  read Wp
  //   7      s@15 vp*r    ds@15 Tp*rh  vn@23 u1+m1    tvn@23 t4+m7   read Wv
  //
  // Here m1 to m9 are the products of the step in the order of the
  // specification, t1 to t5 and u1 its partial sums, and w = m2 + m3.

  // clock gate
  logic gclk;

  mce_clock_gate u_gate (
    .clk(clk),
    .enable(busy | be_start | rst),
    .test_enable(test_en),
    .gclk(gclk)
  );

  // slot within the beat; a block start is slot 0
  logic [2:0] slot;

  always_ff @(posedge gclk) begin
    if (rst) begin
      slot <= 3'd0;
    end else if (be_start) begin
      slot <= 3'd1;
    end else begin
      slot <= slot + 3'd1;
    end
  end

  // Register banks that load in one slot of the beat, or once a block, run
  // on clocks of their own to avoid a hold multiplexer on every bit.
  localparam int BANK_PARAMS0 = 0;
  localparam int BANK_PARAMS1 = 1;
  localparam int BANK_START = 2;
  localparam int BANK_WORDS_V = 3;
  localparam int BANK_WORDS_P = 4;
  localparam int BANK_SLOT1 = 5;
  localparam int BANK_SLOT2 = 6;
  localparam int BANK_SLOT3 = 7;
  localparam int BANK_SLOT4 = 8;
  localparam int BANK_SLOT6 = 9;
  localparam int BANKS = 10;

  logic [BANKS-1:0] bank_enable;
  logic [BANKS-1:0] bank_clock;
  logic             read_v;
  logic             read_p;

  assign bank_enable[BANK_PARAMS0] = be_start & ~be_buffer;
  assign bank_enable[BANK_PARAMS1] = be_start & be_buffer;
  assign bank_enable[BANK_START] = be_start;
  assign bank_enable[BANK_WORDS_V] = read_v;
  assign bank_enable[BANK_WORDS_P] = read_p;
  assign bank_enable[BANK_SLOT1] = slot == 3'd1;
  assign bank_enable[BANK_SLOT2] = slot == 3'd2;
  assign bank_enable[BANK_SLOT3] = slot == 3'd3;
  assign bank_enable[BANK_SLOT4] = slot == 3'd4;
  assign bank_enable[BANK_SLOT6] = slot == 3'd6;

  for (genvar i = 0; i < BANKS; i++) begin : g_bank
    mce_clock_gate u_gate (
      .clk(gclk),
      .enable(bank_enable[i]),
      .test_enable(test_en),
      .gclk(bank_clock[i])
    );
  end

  // block parameters, one copy per path buffer for the tail of a block
  typedef struct packed {
    logic [31:0] kdt;
    logic [31:0] theta;
    logic [31:0] xi;
    logic [31:0] rdt;
    logic [31:0] hdt;
    logic [31:0] rho;
    logic [31:0] rhoc;
  } step_params_t;

  logic [31:0]  v0;
  logic [31:0]  x0;
  step_params_t params_copy0;
  step_params_t params_copy1;
  logic [63:0] payoff_params_unused;

  assign payoff_params_unused = {be_params.strike, be_params.barrier};

  always_ff @(posedge bank_clock[BANK_START]) begin
    v0 <= be_params.v0;
    x0 <= be_params.x0;
  end

  step_params_t step_params;

  assign step_params = {
    be_params.kdt,
    be_params.theta,
    be_params.xi,
    be_params.rdt,
    be_params.hdt,
    be_params.rho,
    be_params.rhoc
  };

  always_ff @(posedge bank_clock[BANK_PARAMS0]) begin
    params_copy0 <= step_params;
  end

  always_ff @(posedge bank_clock[BANK_PARAMS1]) begin
    params_copy1 <= step_params;
  end


  // step issue, at the end of slot 7 for the step that starts next beat
  logic       pending;
  logic       block_buffer;
  logic [8:0] next_step;
  logic       next_first;

  assign next_first = pending & (next_step < 9'd4);

  always_ff @(posedge gclk) begin
    if (rst) begin
      pending <= 1'b0;
    end else if (be_start) begin
      pending <= 1'b1;
    end else if (slot == 3'd7 && next_step == 9'd511) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (be_start) begin
      next_step <= 9'd0;
      block_buffer <= be_buffer;
    end else if (slot == 3'd7 && pending) begin
      next_step <= next_step + 9'd1;
    end
  end

  // steps in flight, entry k started k beats ago
  logic [3:0] step_valid;
  logic [3:0] step_buffer;
  logic [1:0] step_first;
  logic [3:0] step_last;
  logic [1:0] step_path [4];

  always_ff @(posedge gclk) begin
    if (rst) begin
      step_valid <= 4'd0;
    end else if (slot == 3'd7) begin
      step_valid <= {step_valid[2:0], pending};
    end
  end

  always_ff @(posedge gclk) begin
    if (slot == 3'd7) begin
      step_buffer <= {step_buffer[2:0], block_buffer};
      step_first <= {step_first[0], next_first};
      step_last <= {step_last[2:0], next_step >= 9'd508};
      step_path[0] <= next_step[1:0];
      step_path[1] <= step_path[0];
      step_path[2] <= step_path[1];
      step_path[3] <= step_path[2];
    end
  end

  // parameters of the steps that started one and two beats ago
  step_params_t params_second;
  logic [31:0]  hdt_third;

  assign params_second = step_buffer[1] ? params_copy1 : params_copy0;
  assign hdt_third = step_buffer[2] ? params_copy1.hdt : params_copy0.hdt;

  // reads: both motions of point m before the round of path steps m
  logic round_next;

  assign round_next = pending & (next_step[1:0] == 2'd0);

  always_ff @(posedge gclk) begin
    if (rst) begin
      rd_en <= 1'b0;
    end else begin
      rd_en <= round_next & ((slot == 3'd5) | (slot == 3'd6));
    end
  end

  always_ff @(posedge gclk) begin
    rd_buffer <= block_buffer;
    rd_addr <= {slot == 3'd5, next_step[8:2]};
  end

  // motion words; the word read before is each path's previous point
  logic [127:0] current_v;
  logic [127:0] current_p;
  logic [127:0] previous_v;
  logic [127:0] previous_p;

  always_ff @(posedge gclk) begin
    if (rst) begin
      read_v <= 1'b0;
      read_p <= 1'b0;
    end else begin
      read_v <= rd_en & ~rd_addr[7];
      read_p <= rd_en & rd_addr[7];
    end
  end

  always_ff @(posedge bank_clock[BANK_WORDS_V]) begin
    current_v <= rd_data;
    previous_v <= current_v;
  end

  always_ff @(posedge bank_clock[BANK_WORDS_P]) begin
    current_p <= rd_data;
    previous_p <= current_p;
  end

  // W(0) is +0
  logic [31:0] point_v;
  logic [31:0] point_p;
  logic [31:0] last_v;
  logic [31:0] last_p;

  assign point_v = current_v[32*step_path[0] +: 32];
  assign point_p = current_p[32*step_path[0] +: 32];
  assign last_v = step_first[0] ? 32'd0 : previous_v[32*step_path[0] +: 32];
  assign last_p = step_first[0] ? 32'd0 : previous_p[32*step_path[0] +: 32];

  // arithmetic units
  logic [31:0] mul0_a;
  logic [31:0] mul0_b;
  logic [31:0] mul0_y;
  logic [31:0] mul1_a;
  logic [31:0] mul1_b;
  logic [31:0] mul1_y;
  logic [31:0] add0_a;
  logic [31:0] add0_b;
  logic        add0_sub;
  logic [31:0] add0_y;
  logic [31:0] add1_a;
  logic [31:0] add1_b;
  logic        add1_sub;
  logic [31:0] add1_y;

  mce_fp_mul u_mul0 (
    .clk(gclk),
    .a(mul0_a),
    .b(mul0_b),
    .y(mul0_y)
  );

  mce_fp_mul u_mul1 (
    .clk(gclk),
    .a(mul1_a),
    .b(mul1_b),
    .y(mul1_y)
  );

  mce_fp_add u_add0 (
    .clk(gclk),
    .a(add0_a),
    .b(add0_b),
    .sub(add0_sub),
    .y(add0_y)
  );

  mce_fp_add u_add1 (
    .clk(gclk),
    .a(add1_a),
    .b(add1_b),
    .sub(add1_sub),
    .y(add1_y)
  );

  // state, three registers each
  logic [31:0] state_v [3];
  logic [31:0] state_tv [3];
  logic [31:0] state_x [3];
  logic [31:0] state_tx [3];

  always_ff @(posedge bank_clock[BANK_SLOT3]) begin
    state_v[0] <= next_first ? v0 : add0_y;
    state_v[1] <= state_v[0];
    state_v[2] <= state_v[1];
    state_tv[0] <= next_first ? 32'h3f800000 : add1_y;
    state_tv[1] <= state_tv[0];
    state_tv[2] <= state_tv[1];
  end

  always_ff @(posedge bank_clock[BANK_SLOT4]) begin
    state_x[0] <= next_first ? x0 : add0_y;
    state_x[1] <= state_x[0];
    state_x[2] <= state_x[1];
    state_tx[0] <= next_first ? 32'd0 : add1_y;
    state_tx[1] <= state_tx[0];
    state_tx[2] <= state_tx[1];
  end

  // reciprocal square root of v; for v <= 0 its value is finite and positive
  // or zero, and the zero vp and Tp then make s and ds +0 as required
  logic [31:0] r;
  logic [31:0] rh;

  mce_rsqrt u_rsqrt (
    .clk(gclk),
    .start(slot == 3'd0),
    .x(state_v[0][30:0]),
    .y(r)
  );

  assign rh = (r[30:23] == 8'd0) ? 32'd0 : {r[31], r[30:23] - 8'd1, r[22:0]};

  // max(v, 0) and the tangent it passes
  logic        greater;
  logic        unordered;
  logic        less_unused;
  logic        equal_unused;
  logic [31:0] vp;
  logic [31:0] tp;
  logic [3:0]  invalid;

  mce_fp_cmp u_cmp (
    .a(state_v[1]),
    .b(32'd0),
    .lt(less_unused),
    .eq(equal_unused),
    .gt(greater),
    .un(unordered)
  );

  always_ff @(posedge bank_clock[BANK_SLOT1]) begin
    vp <= greater ? state_v[1] : 32'd0;
    tp <= greater ? state_tv[1] : 32'd0;
    invalid[step_path[1]] <= (invalid[step_path[1]] & ~step_first[1]) | unordered;
  end

  // held results
  logic [31:0] dwv_held;
  logic [31:0] dwp_held;
  logic [31:0] w_held;
  logic [31:0] m6_held;
  logic [31:0] t2_held;
  logic [31:0] e2_held;
  logic [31:0] q_held;
  logic [31:0] s_held;
  logic [31:0] ds_held;

  always_ff @(posedge bank_clock[BANK_SLOT1]) begin
    dwv_held <= add0_y;
    w_held <= add1_y;
    m6_held <= mul0_y;
  end

  always_ff @(posedge bank_clock[BANK_SLOT2]) begin
    t2_held <= add0_y;
    e2_held <= mul0_y;
    q_held <= mul1_y;
  end

  always_ff @(posedge bank_clock[BANK_SLOT3]) begin
    s_held <= mul0_y;
    ds_held <= mul1_y;
  end

  always_ff @(posedge bank_clock[BANK_SLOT6]) begin
    dwp_held <= add1_y;
  end

  // operand selection by slot; parameters come from the copy of the step's block
  always_ff @(posedge gclk) begin
    case (slot)
      3'd0: begin
        mul0_a <= hdt_third;
        mul0_b <= tp;
      end
      3'd1: begin
        mul0_a <= params_second.rho;
        mul0_b <= add0_y;
      end
      3'd2: begin
        mul0_a <= params_second.hdt;
        mul0_b <= vp;
      end
      3'd3: begin
        mul0_a <= q_held;
        mul0_b <= mul0_y;
      end
      3'd4: begin
        mul0_a <= s_held;
        mul0_b <= w_held;
      end
      3'd5: begin
        mul0_a <= params_second.kdt;
        mul0_b <= tp;
      end
      3'd6: begin
        mul0_a <= params_second.kdt;
        mul0_b <= add0_y;
      end
      default: begin
        mul0_a <= vp;
        mul0_b <= r;
      end
    endcase
  end

  always_ff @(posedge gclk) begin
    case (slot)
      3'd1: begin
        mul1_a <= params_second.rhoc;
        mul1_b <= dwp_held;
      end
      3'd4: begin
        mul1_a <= ds_held;
        mul1_b <= w_held;
      end
      3'd6: begin
        mul1_a <= params_second.xi;
        mul1_b <= dwv_held;
      end
      3'd7: begin
        mul1_a <= tp;
        mul1_b <= rh;
      end
      default: begin
        mul1_a <= q_held;
        mul1_b <= mul1_y;
      end
    endcase
  end

  always_ff @(posedge gclk) begin
    case (slot)
      3'd2: begin
        add0_a <= params_second.theta;
        add0_b <= vp;
        add0_sub <= 1'b1;
      end
      3'd3: begin
        add0_a <= state_v[2];
        add0_b <= e2_held;
        add0_sub <= 1'b0;
      end
      3'd4: begin
        add0_a <= state_x[2];
        add0_b <= t2_held;
        add0_sub <= 1'b0;
      end
      3'd5: begin
        add0_a <= point_v;
        add0_b <= last_v;
        add0_sub <= 1'b1;
      end
      3'd6: begin
        add0_a <= params_second.rdt;
        add0_b <= mul0_y;
        add0_sub <= 1'b1;
      end
      default: begin
        add0_a <= add0_y;
        add0_b <= mul0_y;
        add0_sub <= 1'b0;
      end
    endcase
  end

  always_ff @(posedge gclk) begin
    case (slot)
      3'd2: begin
        add1_a <= point_p;
        add1_b <= last_p;
        add1_sub <= 1'b1;
      end
      3'd3: begin
        add1_a <= state_tv[2];
        add1_b <= m6_held;
        add1_sub <= 1'b1;
      end
      3'd4: begin
        add1_a <= state_tx[2];
        add1_b <= mul0_y;
        add1_sub <= 1'b1;
      end
      3'd5: begin
        add1_a <= mul0_y;
        add1_b <= mul1_y;
        add1_sub <= 1'b0;
      end
      default: begin
        add1_a <= add1_y;
        add1_b <= mul1_y;
        add1_sub <= 1'b0;
      end
    endcase
  end

  // step results; x' and T_x' leave the adders at offset 28
  always_ff @(posedge gclk) begin
    if (rst) begin
      st_valid <= 1'b0;
    end else begin
      st_valid <= (slot == 3'd3) & step_valid[3];
    end
  end

  always_ff @(posedge gclk) begin
    if (slot == 3'd3) begin
      st_buffer <= step_buffer[3];
      st_path <= step_path[3];
      st_step_last <= step_last[3];
      st_invalid <= invalid[step_path[3]];
    end
  end

  assign st_x = add0_y;
  assign st_tx = add1_y;

  assign busy = pending | (|step_valid) | st_valid;

endmodule
