// One row up the spine: block words and table accesses, on the row's reset.
// The inputs come from the row below, so the stage has no clock gate and its
// data registers load on their valid.
module mce_spine_stage
  import mce_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // from the row below
  input  logic word_in_valid,
  input  logic [2:0] word_in_slice,
  input  logic [3:0] word_in_addr,
  input  logic [31:0] word_in_data,
  input  logic tbl_in_valid,
  input  logic [NUM_SLICES-1:0] tbl_in_mask,
  input  logic tbl_in_write,
  input  logic [2:0] tbl_in_table,
  input  logic [9:0] tbl_in_addr,
  input  logic [31:0] tbl_in_wdata,

  // to this row
  // Keep names these registers after themselves through flattening, so that
  // layout reads their row from the name.
  (* keep *) output logic word_valid,
  (* keep *) output logic [2:0] word_slice,
  (* keep *) output logic [3:0] word_addr,
  (* keep *) output logic [31:0] word_data,
  (* keep *) output logic tbl_valid,
  (* keep *) output logic [NUM_SLICES-1:0] tbl_mask,
  (* keep *) output logic tbl_write,
  (* keep *) output logic [2:0] tbl_table,
  (* keep *) output logic [9:0] tbl_addr,
  (* keep *) output logic [31:0] tbl_wdata
);

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      tbl_valid <= 1'b0;
    end else begin
      word_valid <= word_in_valid;
      tbl_valid <= tbl_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (word_in_valid) begin
      word_slice <= word_in_slice;
      word_addr <= word_in_addr;
      word_data <= word_in_data;
    end
    if (tbl_in_valid) begin
      tbl_mask <= tbl_in_mask;
      tbl_write <= tbl_in_write;
      tbl_table <= tbl_in_table;
      tbl_addr <= tbl_in_addr;
      tbl_wdata <= tbl_in_wdata;
    end
  end

endmodule
