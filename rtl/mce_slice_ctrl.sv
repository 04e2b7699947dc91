// Slice control. It holds the pin registers of the dispatch, table, status
// and sum ports and of the reset, and starts a block's front end on its
// control word. A block's words are written straight into the parameter set
// of the path buffer that it will fill, where they stay until its back end
// starts BACK_END_DELAY cycles after the front end. Table accesses go to the unit that owns the
// table, and are refused while a block is in flight unless they are for a
// direction bank or the latency monitor.
module mce_slice_ctrl
  import mce_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_en,
  input  logic dsp_valid,
  input  logic [3:0] dsp_addr,
  input  logic [31:0] dsp_data,
  input  logic tbl_valid,
  input  logic tbl_write,
  input  logic [2:0] tbl_table,
  input  logic [9:0] tbl_addr,
  input  logic [31:0] tbl_wdata,
  output logic sts_valid,
  output logic sts_error,
  output logic [31:0] sts_rdata,
  output logic sts_busy,
  output logic acc_valid,
  output logic [2:0] acc_field,
  output logic [1:0] acc_entry,
  output logic [63:0] acc_data,
  output logic sobol_rst,
  output logic icdf_rst,
  output logic bridge_rst,
  output logic stepper_rst,
  output logic payoff_rst,
  output logic xreq_rst,
  output logic bank_rst,
  output logic fe_start,
  output logic block_loading,
  output logic [31:0] fe_round,
  output logic fe_buffer,
  output logic be_start,
  output logic be_buffer,
  output job_params_t be_params,
  output logic be_first,
  output logic be_last,
  output logic [1:0] be_entry,
  input  logic sobol_busy,
  input  logic bridge_busy,
  input  logic stepper_busy,
  input  logic payoff_busy,
  input  logic sum_valid,
  input  logic [2:0] sum_field,
  input  logic [1:0] sum_entry,
  input  logic [63:0] sum_data,
  output logic [5:0] tab_valid,
  output logic tab_write,
  output logic [9:0] tab_addr,
  output logic [31:0] tab_wdata,
  input  logic [5:0] tab_done,
  input  logic tab_error,
  input  logic [31:0] tab_rdata [6]
);

  localparam int DELAY_BITS = $clog2(BACK_END_DELAY);

  logic gclk;
  logic core_rst;
  logic dsp_valid_q;
  logic [3:0] dsp_addr_q;
  logic [31:0] dsp_data_q;
  logic tbl_valid_q;
  logic [2:0] tbl_table_q;
  logic block_word;
  logic block_words_seen;
  logic block_buffer;
  logic block_busy;
  logic [31:0] block_values [2][11];
  logic [1:0] block_first;
  logic [1:0] block_last;
  logic [1:0] block_entry [2];
  logic [1:0] timer_active;
  logic [DELAY_BITS-1:0] timer_count [2];
  logic [1:0] timer_done;
  logic table_wait;
  logic [2:0] table_code;
  logic table_legal;
  logic table_refused;

  // reset pin register
  always_ff @(posedge clk) begin
    core_rst <= rst;
  end

  // Reset distribution
  // The slice's reset has about a thousand loads, so each unit takes it
  // from a register of its own, one cycle after the control logic. A word
  // taken in the first cycle after reset reaches a unit no sooner than that
  // unit leaves reset.
  always_ff @(posedge clk) begin
    sobol_rst <= core_rst;
    icdf_rst <= core_rst;
    bridge_rst <= core_rst;
    stepper_rst <= core_rst;
    payoff_rst <= core_rst;
    xreq_rst <= core_rst;
    bank_rst <= core_rst;
  end

  // Pin registers
  // These run on the free clock, so a word is never missed while the
  // control logic behind them is gated. The valid registers take the reset
  // pin itself, so a word in the first cycle after the pin falls is kept,
  // and none is kept while it is high.
  always_ff @(posedge clk) begin
    if (rst) begin
      dsp_valid_q <= 1'b0;
      tbl_valid_q <= 1'b0;
    end else begin
      dsp_valid_q <= dsp_valid;
      tbl_valid_q <= tbl_valid;
    end
  end

  always_ff @(posedge clk) begin
    dsp_addr_q <= dsp_addr;
    dsp_data_q <= dsp_data;
    if (tbl_valid) begin
      tab_write <= tbl_write;
      tbl_table_q <= tbl_table;
      tab_addr <= tbl_addr;
      tab_wdata <= tbl_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      acc_valid <= 1'b0;
      sts_busy <= 1'b0;
    end else begin
      acc_valid <= sum_valid;
      sts_busy <= block_busy;
    end
  end

  always_ff @(posedge clk) begin
    acc_field <= sum_field;
    acc_entry <= sum_entry;
    acc_data <= sum_data;
  end

  // clock gate
  mce_clock_gate u_gate (
    .clk(clk),
    .enable(dsp_valid_q | tbl_valid_q | table_wait | (|tab_valid) | (|timer_active) | fe_start | be_start | core_rst),
    .test_enable(test_en),
    .gclk(gclk)
  );

  // Block words
  // Blocks take the two path buffers in turn, the first after a reset
  // taking buffer 0. The words of the next block go to the set of the
  // buffer that it will take, which the block two earlier has left at its
  // back-end start.
  assign block_word = dsp_valid_q && dsp_addr_q == WORD_CONTROL;
  assign block_buffer = !fe_buffer;

  always_ff @(posedge gclk) begin
    if (dsp_valid_q && dsp_addr_q <= WORD_BARRIER) begin
      block_values[block_buffer][dsp_addr_q] <= dsp_data_q;
    end
    if (dsp_valid_q && dsp_addr_q == WORD_ROUND) begin
      fe_round <= dsp_data_q;
    end
  end

  // block start
  always_ff @(posedge gclk) begin
    if (core_rst) begin
      fe_start <= 1'b0;
      fe_buffer <= 1'b1;
    end else begin
      fe_start <= block_word;
      if (block_word) begin
        fe_buffer <= block_buffer;
      end
    end
  end

  // Block loading
  // From a block's first word to its fe_start cycle. The first word comes 12
  // cycles before the control word, so a monitor armed before it has its
  // response back, at a count of up to 20, before the Sobol unit's first
  // fetch slot needs the bank (see mce_xreq).
  always_ff @(posedge gclk) begin
    if (core_rst) begin
      block_words_seen <= 1'b0;
    end else if (fe_start) begin
      block_words_seen <= 1'b0;
    end else if (dsp_valid_q) begin
      block_words_seen <= 1'b1;
    end
  end

  assign block_loading = dsp_valid_q | block_words_seen;

  always_ff @(posedge gclk) begin
    if (block_word) begin
      block_first[block_buffer] <= dsp_data_q[0];
      block_last[block_buffer] <= dsp_data_q[1];
      block_entry[block_buffer] <= dsp_data_q[3:2];
    end
  end

  // Back-end start
  // One timer per buffer, since the next block can start before the
  // previous one's back end.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      timer_done[b] = timer_active[b] && timer_count[b] == '0;
    end
  end

  always_ff @(posedge gclk) begin
    if (core_rst) begin
      timer_active <= '0;
      be_start <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (block_word && block_buffer == 1'(b)) begin
          timer_active[b] <= 1'b1;
        end else if (timer_done[b]) begin
          timer_active[b] <= 1'b0;
        end
      end
      be_start <= |timer_done;
    end
  end

  always_ff @(posedge gclk) begin
    for (int b = 0; b < 2; b++) begin
      if (block_word && block_buffer == 1'(b)) begin
        timer_count[b] <= DELAY_BITS'(BACK_END_DELAY - 1);
      end else if (timer_active[b]) begin
        timer_count[b] <= timer_count[b] - DELAY_BITS'(1);
      end
    end
    if (|timer_done) begin
      be_buffer <= timer_done[1];
    end
  end

  // word indices 0 to 10 are the fields of job_params_t in order
  always_comb begin
    for (int i = 0; i < 11; i++) begin
      be_params[351-32*i -: 32] = block_values[be_buffer][i];
    end
  end

  assign be_first = block_first[be_buffer];
  assign be_last = block_last[be_buffer];
  assign be_entry = block_entry[be_buffer];

  // busy from the control word until the back end has sent its sums
  assign block_busy = block_word | fe_start | (|timer_active) | be_start |
                      sobol_busy | bridge_busy | stepper_busy | payoff_busy;

  // Table access
  // Tables 0 to 2 wait for an idle slice. A bank access is always taken
  // and waits inside the bank for a cycle free of port reads; the monitor
  // decides for itself.
  always_comb begin
    case (tbl_table_q)
      TABLE_STATE: table_legal = tab_addr[9:8] == 2'd0 && !block_busy;
      TABLE_COEF: table_legal = !tab_addr[9] && !block_busy;
      TABLE_WEIGHT: table_legal = tab_addr[9:8] == 2'd0 && !block_busy;
      TABLE_BANK0: table_legal = 1'b1;
      TABLE_BANK1: table_legal = BANKS_PER_SLICE > 1;
      TABLE_MONITOR: table_legal = 1'b1;
      default: table_legal = 1'b0;
    endcase
  end

  assign table_refused = tbl_valid_q && !table_legal;

  always_ff @(posedge gclk) begin
    if (core_rst) begin
      table_wait <= 1'b0;
      tab_valid <= '0;
    end else begin
      tab_valid <= '0;
      if (tbl_valid_q && table_legal) begin
        table_wait <= 1'b1;
        tab_valid[tbl_table_q] <= 1'b1;
      end else if (table_wait && tab_done[table_code]) begin
        table_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (tbl_valid_q) begin
      table_code <= tbl_table_q;
    end
  end

  // status pin registers
  always_ff @(posedge clk) begin
    if (core_rst) begin
      sts_valid <= 1'b0;
    end else begin
      sts_valid <= table_refused || (table_wait && tab_done[table_code]);
    end
  end

  always_ff @(posedge clk) begin
    if (table_refused) begin
      sts_error <= 1'b1;
      sts_rdata <= '0;
    end else if (table_wait && tab_done[table_code]) begin
      sts_error <= table_code == TABLE_MONITOR && tab_error;
      sts_rdata <= tab_rdata[table_code];
    end
  end

  // Checks, once a reset has been seen, since before it the flops hold
  // whatever power-up left in them
`ifndef SYNTHESIS
  // The reset comes through registers that start random as well, so it
  // counts as seen only after eight cycles high.
  logic reset_seen = 1'b0;
  int reset_cycles = 0;

  always_ff @(posedge clk) begin
    reset_cycles <= core_rst ? reset_cycles + 1 : 0;
    if (core_rst && reset_cycles >= 7) begin
      reset_seen <= 1'b1;
    end
  end

  table_one_at_a_time: assert property (@(posedge clk) disable iff (core_rst || !reset_seen)
    !(tbl_valid_q && table_wait));

  no_start_during_table_access: assert property (@(posedge clk) disable iff (core_rst || !reset_seen)
    !(block_word && table_wait && table_code <= TABLE_WEIGHT));

  words_after_back_end_start: assert property (@(posedge clk) disable iff (core_rst || !reset_seen)
    !(dsp_valid_q && timer_active[block_buffer]));
`endif

endmodule
