// Result reducer. The four result entries form a ring: the dispatcher reserves
// the entry at the tail for every job it starts or refuses, the slices' sums are
// added into it as they arrive from the spine, and the entry at the head is sent
// as four beats once all slices have posted. The entry is freed when its last
// beat is accepted, so results leave in reservation order and no sum is lost.
// The old value of a sum word is read with row 0's one-hot select, and the
// beats are loaded with a one-hot copy of the beat counter.
// The beats pass through a buffer of two. res_ready goes straight into a
// register, and the buffer takes a transfer from that register one cycle
// later, with the outputs already showing the beat after it.
module mce_reduce
  import mce_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_en,

  // reservation by the dispatcher
  input  logic reserve_valid,
  input  logic [15:0] reserve_id,
  input  logic [3:0] reserve_status,
  input  logic [31:0] reserve_round,
  output logic entry_free,
  output logic [1:0] entry_next,
  output logic entry_in_use,

  // sum words from the bottom of the spine
  input  logic acc_valid,
  input  logic [2:0] acc_field,
  input  logic [1:0] acc_entry,
  input  logic [7*RESULT_ENTRIES-1:0] acc_select,
  input  logic [63:0] acc_data,

  // results
  output logic res_valid,
  output logic res_first,
  output logic [127:0] res_data,
  input  logic res_ready
);

  localparam int ENTRIES = RESULT_ENTRIES;
  localparam int POST_BITS = $clog2(NUM_SLICES + 1);
  localparam int USED_BITS = $clog2(ENTRIES + 1);
  localparam int FIELDS = 7;
  localparam int BEATS = 4 * ENTRIES;

  logic gclk;

  logic [1:0] head;
  logic [1:0] tail;
  logic [USED_BITS-1:0] used;
  logic release_entry;

  // entry e holds its sums in entry_sum[320e +: 320], field f at 64f
  logic [16*ENTRIES-1:0] entry_id;
  logic [4*ENTRIES-1:0] entry_status;
  logic [32*ENTRIES-1:0] entry_round;
  logic [320*ENTRIES-1:0] entry_sum;
  logic [64*ENTRIES-1:0] entry_count;
  logic [POST_BITS*ENTRIES-1:0] entry_posted;
  logic [ENTRIES-1:0] entry_done;

  logic add_valid;
  logic [1:0] add_entry;
  logic [2:0] add_field;
  logic [63:0] add_data;
  logic [63:0] add_old;
  logic [63:0] old_value;
  logic [63:0] new_sum;
  logic [31:0] new_count;

  logic [1:0] load_entry;
  logic [1:0] load_beat;
  logic [BEATS-1:0] load_select_low;
  logic [BEATS-1:0] load_select_high;
  logic [127:0] beat_word [BEATS];
  logic can_load;
  logic [127:0] load_data;

  logic [1:0] out_count;
  logic out_write;
  logic out_read;
  logic out_push;
  logic ready_seen;
  logic valid_shown;
  logic taken;
  logic out_head;
  logic [1:0] out_level;
  logic [1:0] out_first;
  logic [1:0] out_last;
  logic [127:0] out_data [2];

  // Clock gate
  // acc_valid comes from row 0's register on another branch of the clock
  // tree, so it stays out of the enable, and the add stage that it loads is a
  // load-enable register instead.
  mce_clock_gate u_gate (
    .clk(clk),
    .enable(rst | reserve_valid | add_valid),
    .test_enable(test_en),
    .gclk(gclk)
  );

  // ring pointers
  assign entry_free = used != USED_BITS'(ENTRIES);
  assign entry_next = tail;
  assign entry_in_use = used != '0;
  assign release_entry = taken & out_last[out_read];

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= 2'd0;
      tail <= 2'd0;
      used <= '0;
    end else begin
      if (reserve_valid) begin
        tail <= tail + 2'd1;
      end
      if (release_entry) begin
        head <= head + 2'd1;
      end
      if (reserve_valid & ~release_entry) begin
        used <= used + 1'b1;
      end else if (release_entry & ~reserve_valid) begin
        used <= used - 1'b1;
      end
    end
  end

  // Read the old value
  // acc_select has bit 7 * entry + field set, and each of its bits gates one
  // word, so no select bit meets more than 64 inputs.
  always_comb begin
    old_value = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      for (int f = 0; f < 5; f++) begin
        old_value = old_value | ({64{acc_select[FIELDS*e + f]}} & entry_sum[320*e + 64*f +: 64]);
      end
      old_value[31:0] = old_value[31:0]
                        | ({32{acc_select[FIELDS*e + int'(FIELD_VALID)]}} & entry_count[64*e +: 32]);
      old_value[31:0] = old_value[31:0]
                        | ({32{acc_select[FIELDS*e + int'(FIELD_INVALID)]}} & entry_count[64*e + 32 +: 32]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= acc_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_valid) begin
      add_entry <= acc_entry;
      add_field <= acc_field;
      add_data <= acc_data;
      add_old <= old_value;
    end
  end

  // add and write back
  assign new_sum = add_old + add_data;
  assign new_count = add_old[31:0] + add_data[31:0];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic reserve_here;
    logic add_here;

    assign reserve_here = reserve_valid && tail == 2'(e);
    assign add_here = add_valid && add_entry == 2'(e);

    always_ff @(posedge gclk) begin
      if (reserve_here) begin
        entry_id[16*e +: 16] <= reserve_id;
        entry_status[4*e +: 4] <= reserve_status;
        entry_round[32*e +: 32] <= reserve_round;
        entry_sum[320*e +: 320] <= '0;
        entry_count[64*e +: 64] <= '0;
        entry_posted[POST_BITS*e +: POST_BITS] <= '0;
      end else if (add_here) begin
        for (int f = 0; f < 5; f++) begin
          if (add_field == 3'(f)) begin
            entry_sum[320*e + 64*f +: 64] <= new_sum;
          end
        end
        if (add_field == FIELD_VALID) begin
          entry_count[64*e +: 32] <= new_count;
        end
        if (add_field == FIELD_INVALID) begin
          entry_count[64*e + 32 +: 32] <= new_count;
          entry_posted[POST_BITS*e +: POST_BITS] <= entry_posted[POST_BITS*e +: POST_BITS] + 1'b1;
        end
      end
    end

    // Refused jobs have no slice posts, so their entry is complete at once.
    always_ff @(posedge clk) begin
      if (rst) begin
        entry_done[e] <= 1'b0;
      end else if (reserve_here) begin
        entry_done[e] <= reserve_status != STATUS_DONE;
      end else if (add_here && add_field == FIELD_INVALID
                   && entry_posted[POST_BITS*e +: POST_BITS] == POST_BITS'(NUM_SLICES - 1)) begin
        entry_done[e] <= 1'b1;
      end else if (release_entry && head == 2'(e)) begin
        entry_done[e] <= 1'b0;
      end
    end
  end

  // result beats
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      beat_word[4*e] = {entry_round[32*e +: 32], entry_count[64*e +: 64],
                        12'd0, entry_status[4*e +: 4], entry_id[16*e +: 16]};
      beat_word[4*e + 1] = entry_sum[320*e +: 128];
      beat_word[4*e + 2] = entry_sum[320*e + 128 +: 128];
      beat_word[4*e + 3] = {64'd0, entry_sum[320*e + 256 +: 64]};
    end
  end

  always_comb begin
    load_data = '0;
    for (int b = 0; b < BEATS; b++) begin
      load_data[63:0] = load_data[63:0] | ({64{load_select_low[b]}} & beat_word[b][63:0]);
      load_data[127:64] = load_data[127:64] | ({64{load_select_high[b]}} & beat_word[b][127:64]);
    end
  end

  // Result buffer
  // A transfer is known one cycle late, from the registered res_ready and
  // res_valid, so the buffer's count and read pointer still hold the beat
  // that was taken. The outputs show the next one through out_head, and a
  // beat is loaded while fewer than two wait, so the stream keeps a beat a
  // cycle. The registered res_valid needs no reset, since res_valid is low
  // in reset.
  always_ff @(posedge clk) begin
    ready_seen <= res_ready;
    valid_shown <= res_valid;
  end

  assign taken = valid_shown & ready_seen;
  assign out_head = out_read ^ taken;
  assign out_level = out_count - 2'(taken);
  assign can_load = entry_done[load_entry];
  assign out_push = can_load & (out_level != 2'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      load_entry <= 2'd0;
      load_beat <= 2'd0;
    end else if (out_push) begin
      load_beat <= load_beat + 2'd1;
      if (load_beat == 2'd3) begin
        load_entry <= load_entry + 2'd1;
      end
    end
  end

  // One-hot beat select
  // Bit 4 * load_entry + load_beat is set. It is kept twice, once for each
  // half of the beat, so that no bit meets more than 64 mux inputs, and keep
  // stops synthesis from merging the two copies.
  (* keep *) always_ff @(posedge clk) begin
    if (rst) begin
      load_select_low <= BEATS'(1);
      load_select_high <= BEATS'(1);
    end else if (out_push) begin
      load_select_low <= {load_select_low[BEATS-2:0], load_select_low[BEATS-1]};
      load_select_high <= {load_select_high[BEATS-2:0], load_select_high[BEATS-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_count <= 2'd0;
      out_write <= 1'b0;
      out_read <= 1'b0;
    end else begin
      if (out_push & ~taken) begin
        out_count <= out_count + 2'd1;
      end else if (taken & ~out_push) begin
        out_count <= out_count - 2'd1;
      end
      if (out_push) begin
        out_write <= ~out_write;
      end
      if (taken) begin
        out_read <= ~out_read;
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_out
    always_ff @(posedge clk) begin
      if (rst) begin
        out_first[b] <= 1'b0;
        out_last[b] <= 1'b0;
      end else if (out_push && out_write == 1'(b)) begin
        out_first[b] <= load_beat == 2'd0;
        out_last[b] <= load_beat == 2'd3;
      end
    end

    always_ff @(posedge clk) begin
      if (out_push && out_write == 1'(b)) begin
        out_data[b] <= load_data;
      end
    end
  end

  assign res_valid = (out_level != 2'd0) & ~rst;
  assign res_first = out_first[out_head];
  assign res_data = out_data[out_head];

  // posting rules
  // They are checked once a reset has been seen, since before it the flops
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

  // Back-to-back words of one burst go to different fields, and bursts of
  // different slices are a slot apart, so the registered old value is never stale.
  old_value_fresh: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    !(acc_valid && add_valid && acc_entry == add_entry && acc_field == add_field));

  select_matches_entry: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    !acc_valid || acc_select == (FIELDS*ENTRIES)'(1) << (FIELDS*int'(acc_entry) + int'(acc_field)));

  beat_select_matches: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    load_select_low == BEATS'(1) << (4*int'(load_entry) + int'(load_beat))
    && load_select_high == load_select_low);

  post_to_open_entry: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    !acc_valid || (entry_in_use && !entry_done[acc_entry]));

  reserve_free_entry: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    !reserve_valid || entry_free);
`endif

endmodule
