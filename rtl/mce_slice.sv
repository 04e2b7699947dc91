// Slice of the engine: turns a block of four paths into payoff and Greek
// sums. The front end (Sobol, inverse normal, bridge) fills one path buffer
// while the back end (stepper, payoff) drains the other, and each slice holds
// its own banks of the direction table behind the crossbar bank ports. Every
// port is registered next to its pin.
module mce_slice
  import mce_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0] scan_out,
  input  logic dsp_valid,
  input  logic [3:0] dsp_addr,
  input  logic [31:0] dsp_data,
  output logic acc_valid,
  output logic [2:0] acc_field,
  output logic [1:0] acc_entry,
  output logic [63:0] acc_data,
  output logic xrq_valid,
  output logic [2:0] xrq_bank,
  output logic [7:0] xrq_row,
  output logic [1:0] xrq_word,
  input  logic xrs_valid,
  input  logic [31:0] xrs_data,
  input  logic [BANKS_PER_SLICE-1:0] bkq_valid,
  input  logic [8*BANKS_PER_SLICE-1:0] bkq_row,
  input  logic [2*BANKS_PER_SLICE-1:0] bkq_word,
  output logic [BANKS_PER_SLICE-1:0] bks_valid,
  output logic [32*BANKS_PER_SLICE-1:0] bks_data,
  input  logic tbl_valid,
  input  logic tbl_write,
  input  logic [2:0] tbl_table,
  input  logic [9:0] tbl_addr,
  input  logic [31:0] tbl_wdata,
  output logic sts_valid,
  output logic sts_error,
  output logic [31:0] sts_rdata,
  output logic sts_busy
);

  // Cycles from fe_start to the first normal: the Sobol unit's first point
  // and the inverse normal's latency.
  localparam int SOBOL_DELAY = 18;
  localparam int ICDF_LATENCY = 11;
  localparam int Z_DELAY = SOBOL_DELAY + ICDF_LATENCY;

  // Path buffer handover
  // The bridge's first and last writes of a block reach the SRAM 24 and
  // 4104 cycles after its first normal. The stepper's reads of a block
  // reach it from STEPPER_FIRST_READ to STEPPER_LAST_READ cycles after
  // be_start. BACK_END_DELAY must put all of them after the block's last
  // write and before the first write of the block after next.
  localparam int BRIDGE_FIRST_WRITE = Z_DELAY + 24;
  localparam int BRIDGE_LAST_WRITE = Z_DELAY + 4104;
  localparam int STEPPER_FIRST_READ = 6;
  localparam int STEPPER_LAST_READ = 4071;

  logic test_en;

  // unit resets
  logic sobol_rst;
  logic icdf_rst;
  logic bridge_rst;
  logic stepper_rst;
  logic payoff_rst;
  logic xreq_rst;
  logic bank_rst;

  // block control
  logic fe_start;
  logic block_loading;
  logic [31:0] fe_round;
  logic fe_buffer;
  logic be_start;
  logic be_buffer;
  job_params_t be_params;
  logic be_first;
  logic be_last;
  logic [1:0] be_entry;

  // unit status
  logic sobol_busy;
  logic sobol_idle;
  logic bridge_busy;
  logic stepper_busy;
  logic payoff_busy;

  // Sobol to requester and inverse normal
  logic req_valid;
  logic [2:0] req_bank;
  logic [7:0] req_row;
  logic [1:0] req_word;
  logic req_ready;
  logic resp_valid;
  logic [31:0] resp_data;
  logic point_valid;
  logic [31:0] point;
  /* verilator lint_off UNUSEDSIGNAL */
  logic drained;
  /* verilator lint_on UNUSEDSIGNAL */

  // inverse normal to bridge
  logic z_valid;
  logic [31:0] z;

  // path buffer read port
  logic rd_en;
  logic rd_buffer;
  logic [7:0] rd_addr;
  logic [127:0] rd_data;

  // stepper to payoff
  logic st_valid;
  logic st_buffer;
  logic [1:0] st_path;
  logic st_step_last;
  logic [31:0] st_x;
  logic [31:0] st_tx;
  logic st_invalid;

  // payoff sums
  logic sum_valid;
  logic [2:0] sum_field;
  logic [1:0] sum_entry;
  logic [63:0] sum_data;

  // table ports, by table code
  logic [5:0] tab_valid;
  logic tab_write;
  logic [9:0] tab_addr;
  logic [31:0] tab_wdata;
  logic [5:0] tab_done;
  logic tab_error;
  logic [31:0] tab_rdata [6];
  logic [BANKS_PER_SLICE-1:0] bank_done;
  logic [32*BANKS_PER_SLICE-1:0] bank_rdata;

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;
  assign test_en = scan_en | test_mode;

  mce_slice_ctrl u_ctrl (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .dsp_valid(dsp_valid),
    .dsp_addr(dsp_addr),
    .dsp_data(dsp_data),
    .tbl_valid(tbl_valid),
    .tbl_write(tbl_write),
    .tbl_table(tbl_table),
    .tbl_addr(tbl_addr),
    .tbl_wdata(tbl_wdata),
    .sts_valid(sts_valid),
    .sts_error(sts_error),
    .sts_rdata(sts_rdata),
    .sts_busy(sts_busy),
    .acc_valid(acc_valid),
    .acc_field(acc_field),
    .acc_entry(acc_entry),
    .acc_data(acc_data),
    .sobol_rst(sobol_rst),
    .icdf_rst(icdf_rst),
    .bridge_rst(bridge_rst),
    .stepper_rst(stepper_rst),
    .payoff_rst(payoff_rst),
    .xreq_rst(xreq_rst),
    .bank_rst(bank_rst),
    .fe_start(fe_start),
    .block_loading(block_loading),
    .fe_round(fe_round),
    .fe_buffer(fe_buffer),
    .be_start(be_start),
    .be_buffer(be_buffer),
    .be_params(be_params),
    .be_first(be_first),
    .be_last(be_last),
    .be_entry(be_entry),
    .sobol_busy(sobol_busy),
    .bridge_busy(bridge_busy),
    .stepper_busy(stepper_busy),
    .payoff_busy(payoff_busy),
    .sum_valid(sum_valid),
    .sum_field(sum_field),
    .sum_entry(sum_entry),
    .sum_data(sum_data),
    .tab_valid(tab_valid),
    .tab_write(tab_write),
    .tab_addr(tab_addr),
    .tab_wdata(tab_wdata),
    .tab_done(tab_done),
    .tab_error(tab_error),
    .tab_rdata(tab_rdata)
  );

  mce_sobol u_sobol (
    .clk(clk),
    .rst(sobol_rst),
    .test_en(test_en),
    .fe_start(fe_start),
    .fe_round(fe_round),
    .req_valid(req_valid),
    .req_bank(req_bank),
    .req_row(req_row),
    .req_word(req_word),
    .req_ready(req_ready),
    .resp_valid(resp_valid),
    .resp_data(resp_data),
    .point_valid(point_valid),
    .point(point),
    .busy(sobol_busy),
    .idle(sobol_idle),
    .tab_valid(tab_valid[TABLE_STATE]),
    .tab_write(tab_write),
    .tab_addr(tab_addr[7:0]),
    .tab_wdata(tab_wdata),
    .tab_done(tab_done[TABLE_STATE]),
    .tab_rdata(tab_rdata[TABLE_STATE])
  );

  mce_xreq u_xreq (
    .clk(clk),
    .rst(xreq_rst),
    .test_en(test_en),
    .req_valid(req_valid),
    .req_bank(req_bank),
    .req_row(req_row),
    .req_word(req_word),
    .req_ready(req_ready),
    .resp_valid(resp_valid),
    .resp_data(resp_data),
    .xrq_valid(xrq_valid),
    .xrq_bank(xrq_bank),
    .xrq_row(xrq_row),
    .xrq_word(xrq_word),
    .xrs_valid(xrs_valid),
    .xrs_data(xrs_data),
    .drained(drained),
    .sobol_idle(sobol_idle),
    .block_loading(block_loading),
    .tab_valid(tab_valid[TABLE_MONITOR]),
    .tab_write(tab_write),
    .tab_addr(tab_addr),
    .tab_wdata(tab_wdata),
    .tab_done(tab_done[TABLE_MONITOR]),
    .tab_error(tab_error),
    .tab_rdata(tab_rdata[TABLE_MONITOR])
  );

  mce_icdf u_icdf (
    .clk(clk),
    .rst(icdf_rst),
    .test_en(test_en),
    .point_valid(point_valid),
    .point(point),
    .z_valid(z_valid),
    .z(z),
    .tab_valid(tab_valid[TABLE_COEF]),
    .tab_write(tab_write),
    .tab_addr(tab_addr[8:0]),
    .tab_wdata(tab_wdata),
    .tab_done(tab_done[TABLE_COEF]),
    .tab_rdata(tab_rdata[TABLE_COEF])
  );

  mce_bridge #(
    .Z_DELAY(Z_DELAY)
  ) u_bridge (
    .clk(clk),
    .rst(bridge_rst),
    .test_en(test_en),
    .fe_start(fe_start),
    .fe_buffer(fe_buffer),
    .z_valid(z_valid),
    .z(z),
    .rd_en(rd_en),
    .rd_buffer(rd_buffer),
    .rd_addr(rd_addr),
    .rd_data(rd_data),
    .tab_valid(tab_valid[TABLE_WEIGHT]),
    .tab_write(tab_write),
    .tab_addr(tab_addr),
    .tab_wdata(tab_wdata),
    .tab_done(tab_done[TABLE_WEIGHT]),
    .tab_rdata(tab_rdata[TABLE_WEIGHT]),
    .busy(bridge_busy)
  );

  mce_stepper u_stepper (
    .clk(clk),
    .rst(stepper_rst),
    .test_en(test_en),
    .be_start(be_start),
    .be_buffer(be_buffer),
    .be_params(be_params),
    .rd_en(rd_en),
    .rd_buffer(rd_buffer),
    .rd_addr(rd_addr),
    .rd_data(rd_data),
    .st_valid(st_valid),
    .st_buffer(st_buffer),
    .st_path(st_path),
    .st_step_last(st_step_last),
    .st_x(st_x),
    .st_tx(st_tx),
    .st_invalid(st_invalid),
    .busy(stepper_busy)
  );

  mce_payoff u_payoff (
    .clk(clk),
    .rst(payoff_rst),
    .test_en(test_en),
    .be_start(be_start),
    .be_buffer(be_buffer),
    .be_params(be_params),
    .be_first(be_first),
    .be_last(be_last),
    .be_entry(be_entry),
    .st_valid(st_valid),
    .st_buffer(st_buffer),
    .st_path(st_path),
    .st_step_last(st_step_last),
    .st_x(st_x),
    .st_tx(st_tx),
    .st_invalid(st_invalid),
    .acc_valid(sum_valid),
    .acc_field(sum_field),
    .acc_entry(sum_entry),
    .acc_data(sum_data),
    .busy(payoff_busy)
  );

  // Direction banks
  // Bank b answers table code 3 + b.
  mce_bank u_bank [BANKS_PER_SLICE-1:0] (
    .clk(clk),
    .rst(bank_rst),
    .test_en(test_en),
    .bkq_valid(bkq_valid),
    .bkq_row(bkq_row),
    .bkq_word(bkq_word),
    .bks_valid(bks_valid),
    .bks_data(bks_data),
    .tab_valid(tab_valid[TABLE_BANK0 +: BANKS_PER_SLICE]),
    .tab_write(tab_write),
    .tab_addr(tab_addr),
    .tab_wdata(tab_wdata),
    .tab_done(bank_done),
    .tab_rdata(bank_rdata)
  );

  assign tab_done[TABLE_BANK0] = bank_done[0];
  assign tab_rdata[TABLE_BANK0] = bank_rdata[31:0];
  assign tab_done[TABLE_BANK1] = BANKS_PER_SLICE > 1 ? bank_done[BANKS_PER_SLICE-1] : 1'b0;
  assign tab_rdata[TABLE_BANK1] = BANKS_PER_SLICE > 1 ? bank_rdata[32*BANKS_PER_SLICE-1 -: 32] : '0;

  // Checks

  back_end_after_fill: assert property (@(posedge clk)
    BACK_END_DELAY + STEPPER_FIRST_READ > BRIDGE_LAST_WRITE);

  back_end_before_refill: assert property (@(posedge clk)
    BACK_END_DELAY + STEPPER_LAST_READ < 2 * FRAME_CYCLES + BRIDGE_FIRST_WRITE);

endmodule
