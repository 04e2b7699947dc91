// One row up the spine: block words, table accesses and the slices' reset
module mce_spine_stage
  import mce_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_en,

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
  input  logic slice_reset_in,

  // to this row
  output logic word_valid,
  output logic [2:0] word_slice,
  output logic [3:0] word_addr,
  output logic [31:0] word_data,
  output logic tbl_valid,
  output logic [NUM_SLICES-1:0] tbl_mask,
  output logic tbl_write,
  output logic [2:0] tbl_table,
  output logic [9:0] tbl_addr,
  output logic [31:0] tbl_wdata,
  output logic slice_reset
);

  logic gclk;

  mce_clock_gate u_gate (
    .clk(clk),
    .enable(rst | word_in_valid | tbl_in_valid),
    .test_enable(test_en),
    .gclk(gclk)
  );

  always_ff @(posedge clk) begin
    slice_reset <= slice_reset_in;
    if (rst) begin
      word_valid <= 1'b0;
      tbl_valid <= 1'b0;
    end else begin
      word_valid <= word_in_valid;
      tbl_valid <= tbl_in_valid;
    end
  end

  always_ff @(posedge gclk) begin
    word_slice <= word_in_slice;
    word_addr <= word_in_addr;
    word_data <= word_in_data;
    tbl_mask <= tbl_in_mask;
    tbl_write <= tbl_in_write;
    tbl_table <= tbl_in_table;
    tbl_addr <= tbl_in_addr;
    tbl_wdata <= tbl_in_wdata;
  end

endmodule
