// Brownian bridge of a slice. It builds W(1) to W(128) of both motions in
// bisection order into the path buffer being filled, one point every 16
// cycles, from the normals of the inverse-normal unit. A sequencer started by
// fe_start runs the points through a fixed 16-cycle slot table that shares one
// multiplier and one adder between the four paths; each point reads its two
// ends and writes its word once. The stepper reads the other buffer through
// the read port.
module mce_bridge
  import mce_pkg::*;
#(
  // cycles from fe_start to the first z_valid of the block
  parameter int Z_DELAY = 32
) (
  input  logic clk,
  input  logic rst,
  input  logic test_en,
  input  logic fe_start,
  input  logic fe_buffer,
  input  logic z_valid,
  input  logic [31:0] z,
  input  logic rd_en,
  input  logic rd_buffer,
  input  logic [7:0] rd_addr,
  output logic [127:0] rd_data,
  input  logic tab_valid,
  input  logic tab_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0] tab_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] tab_wdata,
  output logic tab_done,
  output logic [31:0] tab_rdata,
  output logic busy
);

  // Slot table
  // A point's slot starts at phase 0 with its weight read, and its work runs
  // into the next two slots, so each phase serves up to three points:
  //
  //   phase  point P                  point P-1                 point P-2
  //     0    read weight              M2 path 2, A1 path 1 (b)
  //     1                             M3 path 1, A2 path 0      W path 3
  //     2    c = 1 - a
  //     3    keep a                   M1 path 3, A1 path 2 (a)
  //     4                             M2 path 3, A1 path 2 (b)  write point
  //     5    read W(l)                M3 path 2, A2 path 1
  //     6    read W(r), keep c
  //     7    M1 path 0, keep W(l)     A1 path 3 (a)
  //     8    M2 path 0                A1 path 3 (b)
  //     9    keep sigma               M3 path 3, A2 path 2
  //    11    M1 path 1, A1 path 0 (a)
  //    12    M2 path 1, A1 path 0 (b)
  //    13    M3 path 0                A2 path 3
  //    15    M1 path 2, A1 path 1 (a)
  //
  // with M1 = a*W(l), M2 = c*W(r), M3 = sigma*z, A1 = M1 + M2 (operand a
  // and b taken in consecutive cycles) and A2 = A1 + M3. Every operand goes
  // through a register in front of its unit, so a result appears four cycles
  // after its operands are chosen. The normal of path p arrives in phase 13
  // for p = 0 and in phase 4p - 3 of the next slot otherwise.

  localparam logic [31:0] FP_ONE = 32'h3F80_0000;
  localparam int START_COUNT = Z_DELAY - 15;
  localparam int COUNT_BITS = START_COUNT > 0 ? $clog2(START_COUNT + 1) : 1;

  typedef enum logic [1:0] {
    TABLE_IDLE,
    TABLE_READ,
    TABLE_MERGE,
    TABLE_WRITE
  } table_state_t;

  logic gclk;

  // sequencer
  logic start_wait;
  logic [COUNT_BITS-1:0] start_count;
  logic start_buffer;
  logic launch;
  logic running;
  logic [3:0] phase;
  logic slot_end;
  logic advance;
  logic next_valid;
  logic current_valid;
  logic previous_valid;
  logic last_valid;
  logic [7:0] slot;
  logic [7:0] mid;
  logic [7:0] half;
  logic fill_buffer;
  logic [8:0] right_sum;
  logic [7:0] left_end;
  logic [7:0] left_addr;
  logic [7:0] right_addr;
  logic [7:0] point_addr;
  logic left_zero;
  logic right_zero;
  logic [7:0] previous_addr;
  logic previous_buffer;
  logic [7:0] last_addr;
  logic last_buffer;

  // path buffers
  logic path_ce;
  logic path_we;
  logic path_buffer;
  logic [7:0] path_addr;
  logic own0;
  logic own1;
  logic [127:0] path0_rdata;
  logic [127:0] path1_rdata;
  logic read_buffer;
  logic operand_buffer;
  logic operand_left_zero;
  logic operand_right_zero;
  logic [127:0] fill_rdata;

  // weights and table access
  table_state_t table_state;
  logic table_write;
  logic table_half;
  logic weight_ce;
  logic weight_we;
  logic [6:0] weight_addr;
  logic [63:0] weight_rdata;

  // datapath
  logic [1:0] left_path;
  logic [1:0] right_path;
  logic [1:0] result_path;
  logic [31:0] left_operand;
  logic [31:0] right_operand;
  logic [31:0] mul_a;
  logic [31:0] mul_b;
  logic [31:0] mul_y;
  logic [31:0] add_a;
  logic [31:0] add_b;
  logic add_sub;
  logic [31:0] add_y;
  logic [31:0] a_value;
  logic [31:0] c_value;
  logic [31:0] sigma_value;
  logic [95:0] left_word;
  logic [31:0] partial;
  logic [127:0] point_word;

  // clock gate
  mce_clock_gate u_gate (
    .clk(clk),
    .enable(busy | fe_start | rd_en | tab_valid | table_state != TABLE_IDLE | tab_done | rst),
    .test_enable(test_en),
    .gclk(gclk)
  );

  assign busy = start_wait | running;

  // Block start
  // Slot 0 begins Z_DELAY - 13 cycles after fe_start, so that its first
  // normal meets phase 13. A block started 4096 cycles after the previous
  // one continues the slots without a gap. Any other start must find the
  // sequencer idle or at the end of one of its drain slots.
  assign launch = start_wait && start_count == '0;
  assign slot_end = running && phase == 4'd15;
  assign advance = launch || slot_end;
  assign next_valid = launch || (current_valid && slot != 8'd255);

  always_ff @(posedge gclk) begin
    if (rst) begin
      start_wait <= 1'b0;
    end else if (fe_start) begin
      start_wait <= 1'b1;
    end else if (launch) begin
      start_wait <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (fe_start) begin
      start_count <= COUNT_BITS'(START_COUNT);
      start_buffer <= fe_buffer;
    end else if (start_wait) begin
      start_count <= start_count - COUNT_BITS'(1);
    end
  end

  // slot pipeline
  always_ff @(posedge gclk) begin
    if (rst) begin
      running <= 1'b0;
      phase <= '0;
      current_valid <= 1'b0;
      previous_valid <= 1'b0;
      last_valid <= 1'b0;
    end else begin
      if (launch) begin
        phase <= '0;
      end else if (running) begin
        phase <= phase + 4'd1;
      end
      if (advance) begin
        running <= next_valid | current_valid | previous_valid;
        current_valid <= next_valid;
        previous_valid <= current_valid;
        last_valid <= previous_valid;
      end
    end
  end

  // Bisection order
  // Point j of level L has h = 128 / 2^L and m = h, 3h, ..., 128 - h. A level
  // ends when its right end reaches 128; point 0 (m = h = 128) has both ends
  // at W(0). The two motions share j, so it steps after the log-price point.
  assign right_sum = {1'b0, mid} + {1'b0, half};
  assign left_end = mid - half;
  assign left_zero = mid == half;
  assign right_zero = slot[7:1] == '0;
  assign left_addr = {slot[0], 7'(left_end - 8'd1)};
  assign right_addr = {slot[0], 7'(right_sum - 9'd1)};
  assign point_addr = {slot[0], 7'(mid - 8'd1)};

  always_ff @(posedge gclk) begin
    if (advance) begin
      previous_addr <= point_addr;
      previous_buffer <= fill_buffer;
      last_addr <= previous_addr;
      last_buffer <= previous_buffer;
      if (launch) begin
        slot <= '0;
        mid <= 8'd128;
        half <= 8'd128;
        fill_buffer <= start_buffer;
      end else begin
        slot <= slot + 8'd1;
        if (slot[0]) begin
          if (right_sum[8:7] != 2'd0) begin
            mid <= half >> 1;
            half <= half >> 1;
          end else begin
            mid <= mid + (half << 1);
          end
        end
      end
    end
  end

  // Path buffer requests
  // The requests are registered, so the SRAM samples one cycle later.
  always_ff @(posedge gclk) begin
    if (rst) begin
      path_ce <= 1'b0;
    end else begin
      path_ce <= (phase == 4'd4 && last_valid) ||
                 (phase == 4'd5 && current_valid && !left_zero) ||
                 (phase == 4'd6 && current_valid && !right_zero);
    end
  end

  always_ff @(posedge gclk) begin
    path_we <= phase == 4'd4;
    path_buffer <= phase == 4'd4 ? last_buffer : fill_buffer;
    if (phase == 4'd4) begin
      path_addr <= last_addr;
    end else if (phase == 4'd5) begin
      path_addr <= left_addr;
    end else begin
      path_addr <= right_addr;
    end
  end

  // Path buffers
  // The stepper's requests come straight from its registers. It never reads
  // the buffer that the bridge is filling.
  assign own0 = path_ce && !path_buffer;
  assign own1 = path_ce && path_buffer;

  mce_sram_256x128 u_path0 (
    .clk(clk),
    .test_en(test_en),
    .ce(own0 | (rd_en & !rd_buffer)),
    .we(own0 & path_we),
    .addr(own0 ? path_addr : rd_addr),
    .wdata(point_word),
    .rdata(path0_rdata)
  );

  mce_sram_256x128 u_path1 (
    .clk(clk),
    .test_en(test_en),
    .ce(own1 | (rd_en & rd_buffer)),
    .we(own1 & path_we),
    .addr(own1 ? path_addr : rd_addr),
    .wdata(point_word),
    .rdata(path1_rdata)
  );

  always_ff @(posedge gclk) begin
    if (rd_en) begin
      read_buffer <= rd_buffer;
    end
  end

  assign rd_data = read_buffer ? path1_rdata : path0_rdata;

  // Ends
  // W(r) stays on the SRAM output for the four M2 multiplies, W(l) of
  // paths 1 to 3 is kept, and an end at W(0) is replaced by +0.
  always_ff @(posedge gclk) begin
    if (phase == 4'd6) begin
      operand_buffer <= fill_buffer;
      operand_left_zero <= left_zero;
      operand_right_zero <= right_zero;
    end
  end

  assign fill_rdata = operand_buffer ? path1_rdata : path0_rdata;

  always_ff @(posedge gclk) begin
    if (phase == 4'd7) begin
      left_word <= operand_left_zero ? '0 : fill_rdata[127:32];
    end
  end

  assign left_path = phase[3:2] + 2'd3;
  assign right_path = phase[3:2] + 2'd2;
  assign result_path = phase[3:2] + 2'd3;

  always_comb begin
    case (left_path)
      2'd0: left_operand = operand_left_zero ? '0 : fill_rdata[31:0];
      2'd1: left_operand = left_word[31:0];
      2'd2: left_operand = left_word[63:32];
      default: left_operand = left_word[95:64];
    endcase
  end

  assign right_operand = operand_right_zero ? '0 : fill_rdata[32*right_path +: 32];

  // Weights
  // The weight word stays on the SRAM output for a whole slot; a is kept
  // for the last M1 and sigma for the last two M3 of the point.
  always_ff @(posedge gclk) begin
    if (phase == 4'd3) begin
      a_value <= weight_rdata[31:0];
    end
    if (phase == 4'd9) begin
      sigma_value <= weight_rdata[63:32];
    end
  end

  // multiplier
  always_ff @(posedge gclk) begin
    case (phase[1:0])
      2'd3: begin
        mul_a <= a_value;
        mul_b <= left_operand;
      end
      2'd0: begin
        mul_a <= c_value;
        mul_b <= right_operand;
      end
      2'd1: begin
        mul_a <= sigma_value;
        mul_b <= z;
      end
      default: begin
      end
    endcase
  end

  mce_fp_mul u_mul (
    .clk(gclk),
    .a(mul_a),
    .b(mul_b),
    .y(mul_y)
  );

  // Adder
  // A1 takes its two products in consecutive cycles, so add_a holds the
  // first while add_b takes the second.
  always_ff @(posedge gclk) begin
    add_sub <= phase == 4'd2;
    case (phase[1:0])
      2'd3: begin
        add_a <= mul_y;
      end
      2'd0: begin
        add_b <= mul_y;
      end
      2'd1: begin
        add_a <= partial;
        add_b <= mul_y;
      end
      default: begin
        if (phase == 4'd2) begin
          add_a <= FP_ONE;
          add_b <= weight_rdata[31:0];
        end
      end
    endcase
  end

  mce_fp_add u_add (
    .clk(gclk),
    .a(add_a),
    .b(add_b),
    .sub(add_sub),
    .y(add_y)
  );

  always_ff @(posedge gclk) begin
    if (phase[1:0] == 2'd0) begin
      partial <= add_y;
    end
    if (phase == 4'd6) begin
      c_value <= add_y;
    end
  end

  // Point word
  // While the bridge is idle its low half is the merge register of a
  // table write. A result goes to its path's lane through constant selects,
  // because Yosys writes an indexed part-select store as a select at a
  // negative offset, which Verilator reads as zero.
  always_ff @(posedge gclk) begin
    if (table_state == TABLE_IDLE && tab_valid) begin
      point_word[31:0] <= tab_wdata;
    end else if (table_state == TABLE_MERGE) begin
      point_word[63:0] <= table_half ? {point_word[31:0], weight_rdata[31:0]} : {weight_rdata[63:32], point_word[31:0]};
    end else if (running && phase[1:0] == 2'd1) begin
      case (result_path)
        2'd0: point_word[31:0] <= add_y;
        2'd1: point_word[63:32] <= add_y;
        2'd2: point_word[95:64] <= add_y;
        default: point_word[127:96] <= add_y;
      endcase
    end
  end

  // Weight memory requests
  always_ff @(posedge gclk) begin
    if (rst) begin
      weight_ce <= 1'b0;
      weight_we <= 1'b0;
    end else begin
      weight_ce <= (phase == 4'd0 && current_valid) ||
                   (table_state == TABLE_IDLE && tab_valid) ||
                   (table_state == TABLE_MERGE && table_write);
      weight_we <= table_state == TABLE_MERGE && table_write;
    end
  end

  always_ff @(posedge gclk) begin
    if (table_state == TABLE_IDLE && tab_valid) begin
      weight_addr <= tab_addr[7:1];
    end else if (table_state == TABLE_IDLE) begin
      weight_addr <= slot[7:1];
    end
  end

  mce_sram_128x64 u_weight (
    .clk(clk),
    .test_en(test_en),
    .ce(weight_ce),
    .we(weight_we),
    .addr(weight_addr),
    .wdata(point_word[63:0]),
    .rdata(weight_rdata)
  );

  // Table access
  // Word 2i is a of point i and word 2i + 1 its sigma; a write reads the
  // row and writes it back merged.
  always_ff @(posedge gclk) begin
    if (rst) begin
      table_state <= TABLE_IDLE;
      tab_done <= 1'b0;
    end else begin
      tab_done <= (table_state == TABLE_MERGE && !table_write) || table_state == TABLE_WRITE;
      case (table_state)
        TABLE_IDLE: begin
          if (tab_valid) begin
            table_state <= TABLE_READ;
          end
        end
        TABLE_READ: begin
          table_state <= TABLE_MERGE;
        end
        TABLE_MERGE: begin
          if (table_write) begin
            table_state <= TABLE_WRITE;
          end else begin
            table_state <= TABLE_IDLE;
          end
        end
        default: begin
          table_state <= TABLE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    if (table_state == TABLE_IDLE && tab_valid) begin
      table_write <= tab_write;
      table_half <= tab_addr[0];
    end
  end

  assign tab_rdata = table_half ? weight_rdata[63:32] : weight_rdata[31:0];

  // Checks

  // Position of a path-buffer address in the order of writing. With t the
  // lowest set bit of m, point j is 2^(6-t) + (m >> (t + 1)), and 0 for m = 128.
  function automatic logic [8:0] point_slot(input logic [7:0] address);
    logic [7:0] m;
    logic [7:0] j;
    m = {1'b0, address[6:0]} + 8'd1;
    j = '0;
    for (int t = 7; t >= 0; t--) begin
      if (m[t]) begin
        j = (8'd64 >> t) + (m >> (t + 1));
      end
    end
    return {j, address[7]};
  endfunction

  logic [8:0] filled [2];
  logic [8:0] drained [2];
  logic [1:0] owned;

  always_ff @(posedge gclk) begin
    if (rst) begin
      filled[0] <= '0;
      filled[1] <= '0;
      drained[0] <= 9'd256;
      drained[1] <= 9'd256;
      owned <= '0;
    end else begin
      if (path_ce && path_we) begin
        filled[path_buffer] <= point_slot(path_addr) == '0 ? 9'd1 : filled[path_buffer] + 9'd1;
        if (point_slot(path_addr) == '0) begin
          drained[path_buffer] <= '0;
          owned[path_buffer] <= 1'b1;
        end
        if (point_slot(path_addr) == 9'd255) begin
          owned[path_buffer] <= 1'b0;
        end
      end
      if (rd_en) begin
        drained[rd_buffer] <= drained[rd_buffer] + 9'd1;
      end
    end
  end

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

  path_collision: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    !(path_ce && rd_en && path_buffer == rd_buffer));

  write_order: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    !(path_ce && path_we && point_slot(path_addr) != '0) || point_slot(path_addr) == filled[path_buffer]);

  ends_written: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    !(path_ce && !path_we) || point_slot(path_addr) < filled[path_buffer]);

  refill_after_read: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    !(path_ce && path_we && point_slot(path_addr) == '0) || drained[path_buffer] == 9'd256);

  // Between the first and the last write of a block the SRAM output of the
  // buffer carries the bridge's ends, so the stepper stays off it.
  read_outside_fill: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    !rd_en || !owned[rd_buffer]);

  read_after_write: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    !rd_en || point_slot(rd_addr) < filled[rd_buffer]);

  z_timing: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    z_valid == ((phase == 4'd13 && current_valid) || (phase[1:0] == 2'd1 && phase != 4'd13 && previous_valid)));

  start_spacing: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    !(fe_start && start_wait));

  start_aligned: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    !(launch && running) || (phase == 4'd15 && !(current_valid && slot != 8'd255)));

  table_idle: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    !tab_valid || (!busy && !fe_start && table_state == TABLE_IDLE));
`endif

endmodule
