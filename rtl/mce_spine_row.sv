// The spine's registers beside one row of two slices. Block words and table
// accesses are taken from the row's stage into each slice's port registers.
// Table replies and sum words of the row's slices are merged with those coming
// down from the rows above into one register each, which feeds the row below.
// Row 0 also registers the sum word's entry and field as a one-hot select
// for the reducer's read of the old value.
// The row takes the spine's reset through a register of its own, row_rst,
// which resets the row's registers and the crossbar's stages beside it and
// feeds the slices' reset registers. Words and replies come from other rows,
// so the row has no clock gate and its data registers load on their valids.
module mce_spine_row
  import mce_pkg::*;
#(
  parameter int ROW = 0
) (
  input  logic clk,
  input  logic rst,
  (* keep *) output logic row_rst,

  // the row's stage
  input  logic word_valid,
  input  logic [2:0] word_slice,
  input  logic [3:0] word_addr,
  input  logic [31:0] word_data,
  input  logic tbl_valid,
  input  logic [NUM_SLICES-1:0] tbl_mask,
  input  logic tbl_write,
  input  logic [2:0] tbl_table,
  input  logic [9:0] tbl_addr,
  input  logic [31:0] tbl_wdata,

  // replies from the rows above
  input  logic [NUM_SLICES-1:0] above_sts_done,
  input  logic above_sts_error,
  input  logic [31:0] above_sts_rdata,
  input  logic above_sts_busy,
  input  logic above_acc_valid,
  input  logic [2:0] above_acc_field,
  input  logic [1:0] above_acc_entry,
  input  logic [63:0] above_acc_data,

  // Merged replies to the row below
  // Keep names these registers, and the others of the row, after themselves
  // through flattening, so that layout reads their row from the name.
  (* keep *) output logic [NUM_SLICES-1:0] sts_done,
  (* keep *) output logic sts_error,
  (* keep *) output logic [31:0] sts_rdata,
  (* keep *) output logic sts_busy,
  (* keep *) output logic acc_valid,
  (* keep *) output logic [2:0] acc_field,
  (* keep *) output logic [1:0] acc_entry,
  (* keep *) output logic [7*RESULT_ENTRIES-1:0] acc_select,
  (* keep *) output logic [63:0] acc_data,

  // the row's slices, 2 * ROW and 2 * ROW + 1
  (* keep *) output logic [1:0] slice_rst,
  (* keep *) output logic [1:0] slice_dsp_valid,
  (* keep *) output logic [7:0] slice_dsp_addr,
  (* keep *) output logic [63:0] slice_dsp_data,
  (* keep *) output logic [1:0] slice_tbl_valid,
  (* keep *) output logic [1:0] slice_tbl_write,
  (* keep *) output logic [5:0] slice_tbl_table,
  (* keep *) output logic [19:0] slice_tbl_addr,
  (* keep *) output logic [63:0] slice_tbl_wdata,
  input  logic [1:0] slice_sts_valid,
  input  logic [1:0] slice_sts_error,
  input  logic [63:0] slice_sts_rdata,
  input  logic [1:0] slice_sts_busy,
  input  logic [1:0] slice_acc_valid,
  input  logic [5:0] slice_acc_field,
  input  logic [3:0] slice_acc_entry,
  input  logic [127:0] slice_acc_data
);

  localparam int FIRST_SLICE = 2 * ROW;

  logic [1:0] word_here;
  logic [1:0] tbl_here;
  logic [NUM_SLICES-1:0] row_done;
  logic above_sts_any;
  logic [31:0] merged_rdata;
  logic [2:0] merged_field;
  logic [1:0] merged_entry;
  logic [63:0] merged_data;

  // Row reset
  // Every row's copy and every slice's has the same input, so each register
  // is kept apart, or synthesis would merge them into one that spans rows.
  (* keep *) always_ff @(posedge clk) begin
    row_rst <= rst;
  end

  // block words and table accesses
  for (genvar i = 0; i < 2; i++) begin : g_port
    assign word_here[i] = word_valid && word_slice == 3'(FIRST_SLICE + i);
    assign tbl_here[i] = tbl_valid && tbl_mask[FIRST_SLICE + i];

    (* keep *) always_ff @(posedge clk) begin
      slice_rst[i] <= row_rst;
    end

    always_ff @(posedge clk) begin
      if (row_rst) begin
        slice_dsp_valid[i] <= 1'b0;
        slice_tbl_valid[i] <= 1'b0;
      end else begin
        slice_dsp_valid[i] <= word_here[i];
        slice_tbl_valid[i] <= tbl_here[i];
      end
    end

    always_ff @(posedge clk) begin
      if (word_here[i]) begin
        slice_dsp_addr[4*i +: 4] <= word_addr;
        slice_dsp_data[32*i +: 32] <= word_data;
      end
      if (tbl_here[i]) begin
        slice_tbl_write[i] <= tbl_write;
        slice_tbl_table[3*i +: 3] <= tbl_table;
        slice_tbl_addr[10*i +: 10] <= tbl_addr;
        slice_tbl_wdata[32*i +: 32] <= tbl_wdata;
      end
    end
  end

  // table replies
  // Read data is qualified by its done bits wherever it is merged, because the
  // data registers keep their last value when no reply passes.
  always_comb begin
    row_done = '0;
    row_done[FIRST_SLICE +: 2] = slice_sts_valid;
  end

  assign above_sts_any = |above_sts_done;

  always_comb begin
    merged_rdata = above_sts_any ? above_sts_rdata : 32'd0;
    for (int i = 0; i < 2; i++) begin
      if (slice_sts_valid[i]) begin
        merged_rdata = merged_rdata | slice_sts_rdata[32*i +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_rst) begin
      sts_done <= '0;
      sts_error <= 1'b0;
      sts_busy <= 1'b0;
    end else begin
      sts_done <= above_sts_done | row_done;
      sts_error <= (above_sts_any & above_sts_error) | |(slice_sts_valid & slice_sts_error);
      sts_busy <= above_sts_busy | |slice_sts_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (above_sts_any | |slice_sts_valid) begin
      sts_rdata <= merged_rdata;
    end
  end

  // sum words
  always_comb begin
    merged_field = above_acc_field;
    merged_entry = above_acc_entry;
    merged_data = above_acc_data;
    for (int i = 0; i < 2; i++) begin
      if (slice_acc_valid[i]) begin
        merged_field = slice_acc_field[3*i +: 3];
        merged_entry = slice_acc_entry[2*i +: 2];
        merged_data = slice_acc_data[64*i +: 64];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_rst) begin
      acc_valid <= 1'b0;
    end else begin
      acc_valid <= above_acc_valid | |slice_acc_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (above_acc_valid | |slice_acc_valid) begin
      acc_field <= merged_field;
      acc_entry <= merged_entry;
      acc_data <= merged_data;
    end
  end

  // Reducer select
  // Bit 7 * entry + field is set, so each bit meets one word of the reducer's
  // read instead of a few hundred mux inputs. Only row 0 feeds the reducer,
  // and the other rows tie it to 0.
  if (ROW == 0) begin : g_select
    logic [7*RESULT_ENTRIES-1:0] merged_select;

    always_comb begin
      for (int e = 0; e < RESULT_ENTRIES; e++) begin
        for (int f = 0; f < 7; f++) begin
          merged_select[7*e + f] = merged_entry == 2'(e) && merged_field == 3'(f);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (above_acc_valid | |slice_acc_valid) begin
        acc_select <= merged_select;
      end
    end
  end else begin : g_no_select
    assign acc_select = '0;
  end

  // The frame stagger keeps the slices' sum bursts a slot apart. It is checked
  // once a reset has been seen, since before it the flops hold whatever
  // power-up left in them.
`ifndef SYNTHESIS
  // The reset comes through registers that start random as well, so it
  // counts as seen only after eight cycles high.
  logic reset_seen = 1'b0;
  int reset_cycles = 0;

  always_ff @(posedge clk) begin
    reset_cycles <= row_rst ? reset_cycles + 1 : 0;
    if (row_rst && reset_cycles >= 7) begin
      reset_seen <= 1'b1;
    end
  end

  one_post_per_cycle: assert property (@(posedge clk) disable iff (row_rst || !reset_seen)
    !((above_acc_valid && |slice_acc_valid) || &slice_acc_valid));
`endif

endmodule
