// Core side of the register accesses. A command from the APB crossing reads or
// writes ROUND, reads the core's STATUS bits, or is sent up the spine as one
// table access to one slice or to all of them, and waits for every addressed
// slice to answer. Table accesses are refused while the engine is busy, and no
// job starts while one, refused or not, or a ROUND write is in progress.
module mce_spine_access
  import mce_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_en,

  // command from the crossing
  input  logic command_valid,
  input  logic command_round,
  input  logic command_status,
  input  logic command_write,
  input  logic command_broadcast,
  input  logic [2:0] command_slice,
  input  logic [2:0] command_table,
  input  logic [9:0] command_index,
  input  logic [31:0] command_wdata,
  output logic command_done,
  output logic command_error,
  output logic [31:0] command_rdata,

  // dispatcher
  input  logic [31:0] round_index,
  input  logic state_loaded,
  input  logic dispatch_busy,
  output logic round_write,
  output logic [31:0] round_wdata,
  output logic start_hold,

  // Table accesses up the spine
  // Keep names these registers after themselves through flattening, so that
  // layout does not take them for row 0's.
  (* keep *) output logic tbl_valid,
  (* keep *) output logic [NUM_SLICES-1:0] tbl_mask,
  (* keep *) output logic tbl_write,
  (* keep *) output logic [2:0] tbl_table,
  (* keep *) output logic [9:0] tbl_addr,
  (* keep *) output logic [31:0] tbl_wdata,

  // replies down the spine
  input  logic [NUM_SLICES-1:0] sts_done,
  input  logic sts_error,
  input  logic [31:0] sts_rdata,
  input  logic sts_busy
);

  logic gclk;
  logic engine_busy;
  logic table_access;
  logic monitor_access;
  logic refused;
  logic waiting;
  logic waiting_table;
  logic [NUM_SLICES-1:0] pending;
  logic [NUM_SLICES-1:0] pending_next;
  logic reply_error;
  logic [31:0] reply_rdata;
  logic [31:0] status_word;

  mce_clock_gate u_gate (
    .clk(clk),
    .enable(rst | command_valid | waiting | command_done | round_write | tbl_valid),
    .test_enable(test_en),
    .gclk(gclk)
  );

  assign engine_busy = dispatch_busy | sts_busy;
  assign monitor_access = command_table == TABLE_MONITOR;
  assign table_access = ~command_round & ~command_status & ~monitor_access;
  assign refused = engine_busy & (table_access | (command_round & command_write));
  assign start_hold = (command_valid & (table_access | (command_round & command_write)))
                      | (waiting & waiting_table);
  assign status_word = {24'd0, 4'(NUM_SLICES), 1'b0, engine_busy, state_loaded, 1'b0};

  // slice replies
  assign pending_next = pending & ~sts_done;

  always_ff @(posedge gclk) begin
    if (rst) begin
      waiting <= 1'b0;
      command_done <= 1'b0;
      round_write <= 1'b0;
      tbl_valid <= 1'b0;
    end else begin
      command_done <= 1'b0;
      round_write <= 1'b0;
      tbl_valid <= 1'b0;
      if (command_valid) begin
        if (command_round | command_status | refused) begin
          command_done <= 1'b1;
          command_error <= refused;
          round_write <= command_round & command_write & ~refused;
          if (command_round & ~command_write) begin
            command_rdata <= round_index;
          end else if (command_status) begin
            command_rdata <= status_word;
          end else begin
            command_rdata <= 32'd0;
          end
        end else begin
          waiting <= 1'b1;
          tbl_valid <= 1'b1;
        end
      end else if (waiting) begin
        if (pending_next == '0) begin
          waiting <= 1'b0;
          command_done <= 1'b1;
          command_error <= reply_error | sts_error;
          if (reply_error | sts_error | tbl_write) begin
            command_rdata <= 32'd0;
          end else begin
            command_rdata <= reply_rdata | (|sts_done ? sts_rdata : 32'd0);
          end
        end
      end
    end
  end

  // access sent up the spine
  always_ff @(posedge gclk) begin
    if (command_valid) begin
      round_wdata <= command_wdata;
      waiting_table <= table_access;
      tbl_mask <= command_broadcast ? '1 : NUM_SLICES'(1) << command_slice;
      tbl_write <= command_write;
      tbl_table <= command_table;
      tbl_addr <= command_index;
      tbl_wdata <= command_wdata;
    end
  end

  always_ff @(posedge gclk) begin
    if (command_valid) begin
      pending <= command_broadcast ? '1 : NUM_SLICES'(1) << command_slice;
      reply_error <= 1'b0;
      reply_rdata <= 32'd0;
    end else if (waiting) begin
      pending <= pending_next;
      reply_error <= reply_error | sts_error;
      reply_rdata <= reply_rdata | (|sts_done ? sts_rdata : 32'd0);
    end
  end

endmodule
