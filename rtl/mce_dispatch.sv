// Job dispatcher. Descriptor beats are registered at the ports and framed by
// job_first into one waiting descriptor, which starts at a slice-0 frame
// boundary once the running job has issued its last round and a result entry
// is free. A descriptor that fails the round checks is refused at once with an
// error entry instead. Every round sends each slice its 13 block words up the
// spine, timed so that slice s receives its control word STAGGER_CYCLES * s
// cycles after slice 0.
module mce_dispatch
  import mce_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_en,

  // descriptors
  input  logic job_valid,
  input  logic job_first,
  input  logic [127:0] job_data,
  output logic job_ready,

  // result entries
  input  logic entry_free,
  input  logic [1:0] entry_next,
  input  logic entry_in_use,
  output logic reserve_valid,
  output logic [15:0] reserve_id,
  output logic [3:0] reserve_status,
  output logic [31:0] reserve_round,

  // ROUND register
  input  logic round_write,
  input  logic [31:0] round_wdata,
  output logic [31:0] round_index,
  output logic state_loaded,

  // engine control
  input  logic start_hold,
  output logic busy,

  // Block words to row 0 and the row stages
  // Keep names these registers after themselves through flattening, so that
  // layout does not take them for row 0's.
  (* keep *) output logic word_valid,
  (* keep *) output logic [2:0] word_slice,
  (* keep *) output logic [3:0] word_addr,
  (* keep *) output logic [31:0] word_data
);

  localparam int COUNT_BITS = $clog2(FRAME_CYCLES);
  localparam int LOCAL_BITS = $clog2(STAGGER_CYCLES);
  localparam int SLOT_BITS = COUNT_BITS - LOCAL_BITS;
  localparam int TOP_ROW = NUM_SLICES / 2 - 1;
  localparam int BLOCK_WORDS = 13;
  localparam logic [32:0] ROUND_END_LIMIT = {1'b0, LAST_ROUND} + 33'd1;

  logic gclk;
  logic params_clk;

  logic port_valid;
  logic port_first;
  logic [127:0] port_data;
  logic ready_q;
  logic ready_seen;
  logic accept;
  logic take_header;
  logic take_param;
  logic complete;
  logic receiving;
  logic [1:0] next_beat;
  logic receiving_next;
  logic [1:0] next_beat_next;
  logic last_beat_due;
  logic desc_full;
  logic desc_full_next;
  logic beat_keep;
  logic beat_last;
  logic [1:0] beat_slot;
  logic [127:0] beat_data;

  logic desc_loaded;
  logic [31:0] desc_rounds;
  logic [15:0] desc_id;
  logic [351:0] desc_params;

  logic recheck;
  logic [32:0] round_end;
  logic [3:0] check_status;
  logic settled;

  logic [COUNT_BITS-1:0] frame_count;
  logic boundary;
  logic [31:0] rounds_left;
  logic more_rounds;
  logic start_job;
  logic continue_round;
  logic refuse_job;
  logic issue;
  logic consume;

  logic round_active;
  logic [351:0] block_params;
  logic [31:0] block_round;
  logic block_first;
  logic block_last;
  logic [1:0] block_entry;

  logic [SLOT_BITS-1:0] slot;
  logic [LOCAL_BITS-1:0] position;
  logic emit;
  logic [31:0] emit_data;

  mce_clock_gate u_gate (
    .clk(clk),
    .enable(rst | beat_keep | issue | emit),
    .test_enable(test_en),
    .gclk(gclk)
  );

  // The block's parameters load only when a job starts, behind a gate of
  // their own: as a load enable of 354 registers, start_job went through a
  // buffer tree of ten stages (560 ps at the slow corner) and missed setup.
  // start_job implies issue, so this gate opens only where gclk's does.
  mce_clock_gate u_params_gate (
    .clk(clk),
    .enable(start_job),
    .test_enable(test_en),
    .gclk(params_clk)
  );

  // Port registers
  // Every job input goes straight into a flop on the free clock, and
  // job_ready comes straight from one, so that both ends of the port budget
  // can be met at the port. The dispatcher sees each beat one cycle after its
  // transfer, with the ready that it met. That copy needs no reset, since
  // ready_q is low from the first edge of a reset, which lasts many cycles.
  always_ff @(posedge clk) begin
    port_valid <= job_valid;
    port_first <= job_first;
    port_data <= job_data;
    ready_seen <= ready_q;
  end

  // descriptor framing
  assign job_ready = ready_q;
  assign accept = port_valid & ready_seen;
  assign take_header = accept & port_first;
  assign take_param = accept & ~port_first & receiving;
  assign complete = take_param & (next_beat == 2'd3);
  assign desc_full_next = complete | (desc_full & ~consume);

  always_comb begin
    receiving_next = receiving;
    next_beat_next = next_beat;
    if (take_header) begin
      receiving_next = 1'b1;
      next_beat_next = 2'd1;
    end else if (take_param) begin
      receiving_next = ~complete;
      next_beat_next = next_beat + 2'd1;
    end
  end

  // Ready is decided a cycle ahead, before the beat of this cycle is seen.
  // When that beat may be a descriptor's last, ready drops for the next
  // cycle, so that no beat arrives behind a complete descriptor and no store
  // is needed. A sender that pauses before the last beat sees ready every
  // other cycle until it comes.
  assign last_beat_due = ready_q & receiving_next & (next_beat_next == 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      desc_full <= 1'b0;
      receiving <= 1'b0;
      next_beat <= 2'd0;
      beat_keep <= 1'b0;
    end else begin
      ready_q <= ~desc_full_next & ~last_beat_due;
      desc_full <= desc_full_next;
      receiving <= receiving_next;
      next_beat <= next_beat_next;
      beat_keep <= take_header | take_param;
    end
  end

  // beat capture
  always_ff @(posedge clk) begin
    beat_last <= complete;
    beat_slot <= take_header ? 2'd0 : next_beat;
    beat_data <= port_data;
  end

  // descriptor store, two cycles behind the transfer
  always_ff @(posedge gclk) begin
    if (beat_keep) begin
      case (beat_slot)
        2'd0: begin
          desc_rounds <= beat_data[31:0];
          desc_id <= beat_data[47:32];
        end
        2'd1: desc_params[127:0] <= beat_data;
        2'd2: desc_params[255:128] <= beat_data;
        default: desc_params[351:256] <= beat_data[95:0];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_loaded <= 1'b0;
    end else if (consume) begin
      desc_loaded <= 1'b0;
    end else if (beat_keep & beat_last) begin
      desc_loaded <= 1'b1;
    end
  end

  // round checks
  // The checks are registered, so a decision waits one cycle after any change
  // of the descriptor or of the round index to avoid judging stale values.
  assign round_end = {1'b0, round_index} + {1'b0, desc_rounds};

  always_ff @(posedge clk) begin
    if (rst) begin
      recheck <= 1'b1;
    end else begin
      recheck <= beat_keep | issue | round_write;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_rounds == 32'd0) begin
      check_status <= STATUS_ZERO_ROUNDS;
    end else if (!state_loaded) begin
      check_status <= STATUS_NO_STATE;
    end else if (round_end > ROUND_END_LIMIT) begin
      check_status <= STATUS_ROUND_LIMIT;
    end else begin
      check_status <= STATUS_DONE;
    end
  end

  assign settled = desc_loaded & ~recheck;

  // job start, next round or refusal
  assign boundary = frame_count == COUNT_BITS'(FRAME_CYCLES - 1);
  assign continue_round = boundary & more_rounds;
  assign start_job = boundary & ~more_rounds & settled & (check_status == STATUS_DONE)
                     & entry_free & ~start_hold;
  assign refuse_job = ~more_rounds & settled & (check_status != STATUS_DONE) & entry_free;
  assign issue = start_job | continue_round;
  assign consume = start_job | refuse_job;

  assign reserve_valid = consume;
  assign reserve_id = desc_id;
  assign reserve_status = check_status;
  assign reserve_round = round_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_count <= '0;
      round_index <= 32'd0;
      state_loaded <= 1'b0;
      rounds_left <= 32'd0;
      more_rounds <= 1'b0;
      round_active <= 1'b0;
      busy <= 1'b0;
    end else begin
      frame_count <= frame_count + 1'b1;
      if (round_write) begin
        round_index <= round_wdata;
        state_loaded <= 1'b1;
      end else if (issue) begin
        round_index <= round_index + 32'd1;
      end
      if (start_job) begin
        rounds_left <= desc_rounds - 32'd1;
        more_rounds <= desc_rounds != 32'd1;
      end else if (continue_round) begin
        rounds_left <= rounds_left - 32'd1;
        more_rounds <= rounds_left != 32'd1;
      end
      if (boundary) begin
        round_active <= issue;
      end
      busy <= desc_full | more_rounds | entry_in_use;
    end
  end

  // block of the current round
  always_ff @(posedge gclk) begin
    if (issue) begin
      block_round <= round_index;
      block_first <= start_job;
      block_last <= start_job ? desc_rounds == 32'd1 : rounds_left == 32'd1;
    end
  end

  always_ff @(posedge params_clk) begin
    block_params <= desc_params;
    block_entry <= entry_next;
  end

  // block words
  // Slice s gets its words in its own slot of the frame. Rows higher up the
  // spine get them earlier by one cycle per row stage, so every slice sees its
  // control word at the same offset into its slot.
  assign slot = frame_count[COUNT_BITS-1 -: SLOT_BITS];
  assign position = frame_count[LOCAL_BITS-1:0] + LOCAL_BITS'(slot >> 1) - LOCAL_BITS'(TOP_ROW);
  assign emit = round_active & (position < LOCAL_BITS'(BLOCK_WORDS));

  always_comb begin
    emit_data = block_params[31:0];
    for (int w = 1; w < 11; w++) begin
      if (position[3:0] == 4'(w)) begin
        emit_data = block_params[32*w +: 32];
      end
    end
    if (position[3:0] == WORD_ROUND) begin
      emit_data = block_round;
    end
    if (position[3:0] == 4'd12) begin
      emit_data = {28'd0, block_entry, block_last, block_first};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= emit;
    end
  end

  always_ff @(posedge gclk) begin
    if (emit) begin
      word_slice <= 3'(slot);
      word_addr <= (position[3:0] == 4'd12) ? WORD_CONTROL : position[3:0];
      word_data <= emit_data;
    end
  end

endmodule
