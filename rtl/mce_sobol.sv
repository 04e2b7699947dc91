// Sobol generator: four Gray-code points of each of 256 dimensions per block.
// Every dimension takes two 16-cycle slots. In its fetch slot we request its
// four direction words through the crossbar and read its state word, and in
// the next, its emit slot, we send its four points and write the state back.
// The fetch of dimension d + 1 runs beside the emit of dimension d, so a block
// takes 257 slots and its last emit slot runs beside the next block's first fetch.
module mce_sobol
  import mce_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_en,
  input  logic fe_start,
  input  logic [31:0] fe_round,
  output logic req_valid,
  output logic [2:0] req_bank,
  output logic [7:0] req_row,
  output logic [1:0] req_word,
  input  logic req_ready,
  input  logic resp_valid,
  input  logic [31:0] resp_data,
  output logic point_valid,
  output logic [31:0] point,
  output logic busy,
  output logic idle,
  input  logic tab_valid,
  input  logic tab_write,
  input  logic [7:0] tab_addr,
  input  logic [31:0] tab_wdata,
  output logic tab_done,
  output logic [31:0] tab_rdata
);

  localparam logic [4:0] LOW_STRIDE = 5'(STRIDE_BIT - 1);

  logic gclk;
  logic [31:0] lowest_zero;
  logic [4:0] trailing_ones;
  logic [4:0] high_stride;
  logic fetch_active;
  logic [7:0] fetch_dim;
  logic [3:0] fetch_cycle;
  logic [2:0] fetch_pending;
  logic [4:0] fetch_index;
  logic emit_active;
  logic [7:0] emit_dim;
  logic [3:0] emit_cycle;
  logic [1:0] resp_index;
  logic [31:0] stride_sum;
  logic [31:0] direction0;
  logic [31:0] direction1;
  logic state_read;
  logic state_write;
  logic state_ce;
  logic state_we;
  logic [7:0] state_addr;
  logic [31:0] state_wdata;
  logic [31:0] state_rdata;

  assign busy = fetch_active | emit_active;
  assign idle = !busy;

  // clock gate
  mce_clock_gate u_gate (
    .clk(clk),
    .enable(fe_start | busy | tab_valid | tab_done | rst),
    .test_enable(test_en),
    .gclk(gclk)
  );

  // Stride word index
  // The block's state moves by 4N indices, which flips bits a - 1 and a + t
  // of the Gray code, t being the trailing ones of the round. A round of all
  // ones gives t = 32, the same index as t = 0 after the wrap.
  assign lowest_zero = ~fe_round & (fe_round + 32'd1);

  always_comb begin
    trailing_ones = '0;
    for (int i = 0; i < 32; i++) begin
      if (lowest_zero[i]) begin
        trailing_ones = trailing_ones | 5'(i);
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (fe_start) begin
      high_stride <= 5'(STRIDE_BIT) + trailing_ones;
    end
  end

  // fetch slot
  always_ff @(posedge gclk) begin
    if (rst) begin
      fetch_active <= 1'b0;
      fetch_dim <= '0;
      fetch_cycle <= '0;
      fetch_pending <= '0;
    end else if (fe_start) begin
      fetch_active <= 1'b1;
      fetch_dim <= '0;
      fetch_cycle <= '0;
      fetch_pending <= 3'd4;
    end else if (fetch_active) begin
      fetch_cycle <= fetch_cycle + 4'd1;
      if (fetch_cycle == 4'd15) begin
        fetch_dim <= fetch_dim + 8'd1;
        fetch_active <= fetch_dim != 8'd255;
        fetch_pending <= fetch_dim != 8'd255 ? 3'd4 : 3'd0;
      end else if (req_valid && req_ready) begin
        fetch_pending <= fetch_pending - 3'd1;
      end
    end
  end

  // Direction word requests
  // The words go out as v[a-1], v[a+t], v1, v0. Each arrives after its
  // previous value was last used in the emit slot beside, even at the
  // shortest crossbar latency, so one register per word is enough.
  always_comb begin
    case (fetch_pending)
      3'd4: fetch_index = LOW_STRIDE;
      3'd3: fetch_index = high_stride;
      3'd2: fetch_index = 5'd1;
      default: fetch_index = 5'd0;
    endcase
  end

  assign req_valid = fetch_pending != 3'd0;
  assign req_bank = fetch_dim[7:5];
  assign req_row = {fetch_dim[4:0], fetch_index[4:2]};
  assign req_word = fetch_index[1:0];

  always_ff @(posedge gclk) begin
    if (rst) begin
      resp_index <= '0;
    end else if (resp_valid) begin
      resp_index <= resp_index + 2'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (resp_valid) begin
      case (resp_index)
        2'd0: stride_sum <= resp_data;
        2'd1: stride_sum <= stride_sum ^ resp_data;
        2'd2: direction1 <= resp_data;
        default: direction0 <= resp_data;
      endcase
    end
  end

  // emit slot, handed over from the fetch slot
  always_ff @(posedge gclk) begin
    if (rst) begin
      emit_active <= 1'b0;
      emit_cycle <= '0;
    end else if (fetch_active && fetch_cycle == 4'd15) begin
      emit_active <= 1'b1;
      emit_cycle <= '0;
    end else if (emit_active) begin
      emit_cycle <= emit_cycle + 4'd1;
      emit_active <= emit_cycle != 4'd15;
    end
  end

  always_ff @(posedge gclk) begin
    if (fetch_active && fetch_cycle == 4'd15) begin
      emit_dim <= fetch_dim;
    end
  end

  // points x, x^v0, x^v0^v1, x^v1
  always_ff @(posedge gclk) begin
    if (rst) begin
      point_valid <= 1'b0;
    end else begin
      point_valid <= emit_active && emit_cycle[1:0] == 2'd0;
    end
  end

  always_ff @(posedge gclk) begin
    if (emit_active && emit_cycle == 4'd0) begin
      point <= state_rdata;
    end else if (emit_active && emit_cycle == 4'd8) begin
      point <= point ^ direction1;
    end else if (emit_active && emit_cycle[1:0] == 2'd0) begin
      point <= point ^ direction0;
    end
  end

  // Dimension state
  // The word read in the fetch slot stays on rdata until the write back in
  // the emit slot, since nothing else uses the SRAM while a block runs.
  assign state_read = fetch_active && fetch_cycle == 4'd13;
  assign state_write = emit_active && emit_cycle == 4'd7;
  assign state_ce = state_read | state_write | tab_valid;
  assign state_we = state_write | (tab_valid && tab_write && !state_read);

  always_comb begin
    if (state_write) begin
      state_addr = emit_dim;
      state_wdata = state_rdata ^ stride_sum;
    end else if (state_read) begin
      state_addr = fetch_dim;
      state_wdata = tab_wdata;
    end else begin
      state_addr = tab_addr;
      state_wdata = tab_wdata;
    end
  end

  mce_sram_256x32 u_state (
    .clk(clk),
    .test_en(test_en),
    .ce(state_ce),
    .we(state_we),
    .addr(state_addr),
    .wdata(state_wdata),
    .rdata(state_rdata)
  );

  // table port
  always_ff @(posedge gclk) begin
    if (rst) begin
      tab_done <= 1'b0;
    end else begin
      tab_done <= tab_valid;
    end
  end

  assign tab_rdata = state_rdata;

endmodule
