// Tarberon-MCE top: slices, crossbar and spine
module tarberon_mce
  import mce_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,

  // descriptors
  input  logic job_valid,
  input  logic job_first,
  input  logic [127:0] job_data,
  output logic job_ready,

  // results
  output logic res_valid,
  output logic res_first,
  output logic [127:0] res_data,
  input  logic res_ready,

  // APB
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [17:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  // scan, inserted in the layout
  input  logic scan_en,
  input  logic test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0] scan_out
);

  localparam int NUM_ROWS = NUM_SLICES / 2;
  localparam int BANK_PORTS = BANKS_PER_SLICE * NUM_SLICES;
  localparam int COMMAND_BITS = 52;
  localparam int RESPONSE_BITS = 33;

  logic test_en;
  logic core_running;
  logic rst;
  logic apb_running;
  logic prst;

  // dispatcher and reducer
  logic entry_free;
  logic [1:0] entry_next;
  logic entry_in_use;
  logic reserve_valid;
  logic [15:0] reserve_id;
  logic [3:0] reserve_status;
  logic [31:0] reserve_round;
  logic round_write;
  logic [31:0] round_wdata;
  logic [31:0] round_index;
  logic state_loaded;
  logic start_hold;
  logic dispatch_busy;

  // APB and crossing
  logic core_in_reset;
  logic request_idle;
  logic request_valid;
  logic request_round;
  logic request_status;
  logic request_write;
  logic request_broadcast;
  logic [2:0] request_slice;
  logic [2:0] request_table;
  logic [9:0] request_index;
  logic [31:0] request_wdata;
  logic response_valid;
  logic response_withdrawn;
  logic response_error;
  logic [31:0] response_rdata;
  logic command_valid;
  logic command_round;
  logic command_status;
  logic command_write;
  logic command_broadcast;
  logic [2:0] command_slice;
  logic [2:0] command_table;
  logic [9:0] command_index;
  logic [31:0] command_wdata;
  logic command_done;
  logic command_error;
  logic [31:0] command_rdata;

  // row stages up the spine, index 0 driven at the south end
  logic [NUM_ROWS-1:0] word_valid;
  logic [NUM_ROWS-1:0][2:0] word_slice;
  logic [NUM_ROWS-1:0][3:0] word_addr;
  logic [NUM_ROWS-1:0][31:0] word_data;
  logic [NUM_ROWS-1:0] tbl_valid;
  logic [NUM_ROWS-1:0][NUM_SLICES-1:0] tbl_mask;
  logic [NUM_ROWS-1:0] tbl_write;
  logic [NUM_ROWS-1:0][2:0] tbl_table;
  logic [NUM_ROWS-1:0][9:0] tbl_addr;
  logic [NUM_ROWS-1:0][31:0] tbl_wdata;
  logic [NUM_ROWS-1:0] row_rst;

  // merged replies down the spine, index NUM_ROWS empty
  logic [NUM_ROWS:0][NUM_SLICES-1:0] sts_done;
  logic [NUM_ROWS:0] sts_error;
  logic [NUM_ROWS:0][31:0] sts_rdata;
  logic [NUM_ROWS:0] sts_busy;
  logic [NUM_ROWS:0] acc_valid;
  logic [NUM_ROWS:0][2:0] acc_field;
  logic [NUM_ROWS:0][1:0] acc_entry;
  logic [NUM_ROWS:0][63:0] acc_data;
  // only row 0's select is read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_ROWS-1:0][7*RESULT_ENTRIES-1:0] acc_select;
  /* verilator lint_on UNUSEDSIGNAL */

  // slice ports
  logic [NUM_SLICES-1:0] slice_rst;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4*NUM_SLICES-1:0] slice_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [NUM_SLICES-1:0] slice_dsp_valid;
  logic [4*NUM_SLICES-1:0] slice_dsp_addr;
  logic [32*NUM_SLICES-1:0] slice_dsp_data;
  logic [NUM_SLICES-1:0] slice_acc_valid;
  logic [3*NUM_SLICES-1:0] slice_acc_field;
  logic [2*NUM_SLICES-1:0] slice_acc_entry;
  logic [64*NUM_SLICES-1:0] slice_acc_data;
  logic [NUM_SLICES-1:0] slice_tbl_valid;
  logic [NUM_SLICES-1:0] slice_tbl_write;
  logic [3*NUM_SLICES-1:0] slice_tbl_table;
  logic [10*NUM_SLICES-1:0] slice_tbl_addr;
  logic [32*NUM_SLICES-1:0] slice_tbl_wdata;
  logic [NUM_SLICES-1:0] slice_sts_valid;
  logic [NUM_SLICES-1:0] slice_sts_error;
  logic [32*NUM_SLICES-1:0] slice_sts_rdata;
  logic [NUM_SLICES-1:0] slice_sts_busy;

  // crossbar
  logic [NUM_SLICES-1:0] xrq_valid;
  logic [3*NUM_SLICES-1:0] xrq_bank;
  logic [8*NUM_SLICES-1:0] xrq_row;
  logic [2*NUM_SLICES-1:0] xrq_word;
  logic [NUM_SLICES-1:0] xrs_valid;
  logic [32*NUM_SLICES-1:0] xrs_data;
  logic [BANK_PORTS-1:0] bkq_valid;
  logic [8*BANK_PORTS-1:0] bkq_row;
  logic [2*BANK_PORTS-1:0] bkq_word;
  logic [BANK_PORTS-1:0] bks_valid;
  logic [32*BANK_PORTS-1:0] bks_data;

  assign test_en = scan_en | test_mode;
  assign scan_out = 9'd0;

  // resets
  mce_sync u_core_reset_sync (
    .clk(clk),
    .async_in(rst_n),
    .sync_out(core_running)
  );

  assign rst = ~core_running;

  mce_sync u_apb_reset_sync (
    .clk(pclk),
    .async_in(presetn),
    .sync_out(apb_running)
  );

  assign prst = ~apb_running;

  // jobs and results
  mce_dispatch u_dispatch (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .job_valid(job_valid),
    .job_first(job_first),
    .job_data(job_data),
    .job_ready(job_ready),
    .entry_free(entry_free),
    .entry_next(entry_next),
    .entry_in_use(entry_in_use),
    .reserve_valid(reserve_valid),
    .reserve_id(reserve_id),
    .reserve_status(reserve_status),
    .reserve_round(reserve_round),
    .round_write(round_write),
    .round_wdata(round_wdata),
    .round_index(round_index),
    .state_loaded(state_loaded),
    .start_hold(start_hold),
    .busy(dispatch_busy),
    .word_valid(word_valid[0]),
    .word_slice(word_slice[0]),
    .word_addr(word_addr[0]),
    .word_data(word_data[0])
  );

  mce_reduce u_reduce (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .reserve_valid(reserve_valid),
    .reserve_id(reserve_id),
    .reserve_status(reserve_status),
    .reserve_round(reserve_round),
    .entry_free(entry_free),
    .entry_next(entry_next),
    .entry_in_use(entry_in_use),
    .acc_valid(acc_valid[0]),
    .acc_field(acc_field[0]),
    .acc_entry(acc_entry[0]),
    .acc_select(acc_select[0]),
    .acc_data(acc_data[0]),
    .res_valid(res_valid),
    .res_first(res_first),
    .res_data(res_data),
    .res_ready(res_ready)
  );

  // registers
  mce_apb_regs u_apb_regs (
    .pclk(pclk),
    .prst(prst),
    .test_en(test_en),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr),
    .core_in_reset(core_in_reset),
    .request_idle(request_idle),
    .request_valid(request_valid),
    .request_round(request_round),
    .request_status(request_status),
    .request_write(request_write),
    .request_broadcast(request_broadcast),
    .request_slice(request_slice),
    .request_table(request_table),
    .request_index(request_index),
    .request_wdata(request_wdata),
    .response_valid(response_valid),
    .response_withdrawn(response_withdrawn),
    .response_error(response_error),
    .response_rdata(response_rdata)
  );

  mce_cdc_handshake #(
    .COMMAND_BITS(COMMAND_BITS),
    .RESPONSE_BITS(RESPONSE_BITS)
  ) u_cdc (
    .test_en(test_en),
    .pclk(pclk),
    .prst(prst),
    .core_running(core_running),
    .core_in_reset(core_in_reset),
    .request_valid(request_valid),
    .request_command({request_round, request_status, request_write, request_broadcast,
                      request_slice, request_table, request_index, request_wdata}),
    .request_idle(request_idle),
    .response_valid(response_valid),
    .response_withdrawn(response_withdrawn),
    .response_data({response_error, response_rdata}),
    .clk(clk),
    .rst(rst),
    .command_valid(command_valid),
    .command({command_round, command_status, command_write, command_broadcast,
              command_slice, command_table, command_index, command_wdata}),
    .command_done(command_done),
    .command_response({command_error, command_rdata})
  );

  mce_spine_access u_access (
    .clk(clk),
    .rst(rst),
    .test_en(test_en),
    .command_valid(command_valid),
    .command_round(command_round),
    .command_status(command_status),
    .command_write(command_write),
    .command_broadcast(command_broadcast),
    .command_slice(command_slice),
    .command_table(command_table),
    .command_index(command_index),
    .command_wdata(command_wdata),
    .command_done(command_done),
    .command_error(command_error),
    .command_rdata(command_rdata),
    .round_index(round_index),
    .state_loaded(state_loaded),
    .dispatch_busy(dispatch_busy),
    .round_write(round_write),
    .round_wdata(round_wdata),
    .start_hold(start_hold),
    .tbl_valid(tbl_valid[0]),
    .tbl_mask(tbl_mask[0]),
    .tbl_write(tbl_write[0]),
    .tbl_table(tbl_table[0]),
    .tbl_addr(tbl_addr[0]),
    .tbl_wdata(tbl_wdata[0]),
    .sts_done(sts_done[0]),
    .sts_error(sts_error[0]),
    .sts_rdata(sts_rdata[0]),
    .sts_busy(sts_busy[0])
  );

  // Spine rows
  // Every register of row r sits below g_row[r], the crossbar's stages below
  // u_xbar.g_row[r]. Row 0 takes its words and accesses straight from the
  // south end, every other row from its own stage.
  assign sts_done[NUM_ROWS] = '0;
  assign sts_error[NUM_ROWS] = 1'b0;
  assign sts_rdata[NUM_ROWS] = 32'd0;
  assign sts_busy[NUM_ROWS] = 1'b0;
  assign acc_valid[NUM_ROWS] = 1'b0;
  assign acc_field[NUM_ROWS] = 3'd0;
  assign acc_entry[NUM_ROWS] = 2'd0;
  assign acc_data[NUM_ROWS] = 64'd0;

  for (genvar r = 0; r < NUM_ROWS; r++) begin : g_row
    if (r > 0) begin : g_stage
      mce_spine_stage u_stage (
        .clk(clk),
        .rst(row_rst[r]),
        .word_in_valid(word_valid[r-1]),
        .word_in_slice(word_slice[r-1]),
        .word_in_addr(word_addr[r-1]),
        .word_in_data(word_data[r-1]),
        .tbl_in_valid(tbl_valid[r-1]),
        .tbl_in_mask(tbl_mask[r-1]),
        .tbl_in_write(tbl_write[r-1]),
        .tbl_in_table(tbl_table[r-1]),
        .tbl_in_addr(tbl_addr[r-1]),
        .tbl_in_wdata(tbl_wdata[r-1]),
        .word_valid(word_valid[r]),
        .word_slice(word_slice[r]),
        .word_addr(word_addr[r]),
        .word_data(word_data[r]),
        .tbl_valid(tbl_valid[r]),
        .tbl_mask(tbl_mask[r]),
        .tbl_write(tbl_write[r]),
        .tbl_table(tbl_table[r]),
        .tbl_addr(tbl_addr[r]),
        .tbl_wdata(tbl_wdata[r])
      );
    end

    mce_spine_row #(
      .ROW(r)
    ) u_row (
      .clk(clk),
      .rst(rst),
      .row_rst(row_rst[r]),
      .word_valid(word_valid[r]),
      .word_slice(word_slice[r]),
      .word_addr(word_addr[r]),
      .word_data(word_data[r]),
      .tbl_valid(tbl_valid[r]),
      .tbl_mask(tbl_mask[r]),
      .tbl_write(tbl_write[r]),
      .tbl_table(tbl_table[r]),
      .tbl_addr(tbl_addr[r]),
      .tbl_wdata(tbl_wdata[r]),
      .above_sts_done(sts_done[r+1]),
      .above_sts_error(sts_error[r+1]),
      .above_sts_rdata(sts_rdata[r+1]),
      .above_sts_busy(sts_busy[r+1]),
      .above_acc_valid(acc_valid[r+1]),
      .above_acc_field(acc_field[r+1]),
      .above_acc_entry(acc_entry[r+1]),
      .above_acc_data(acc_data[r+1]),
      .sts_done(sts_done[r]),
      .sts_error(sts_error[r]),
      .sts_rdata(sts_rdata[r]),
      .sts_busy(sts_busy[r]),
      .acc_valid(acc_valid[r]),
      .acc_field(acc_field[r]),
      .acc_entry(acc_entry[r]),
      .acc_select(acc_select[r]),
      .acc_data(acc_data[r]),
      .slice_rst(slice_rst[2*r +: 2]),
      .slice_dsp_valid(slice_dsp_valid[2*r +: 2]),
      .slice_dsp_addr(slice_dsp_addr[8*r +: 8]),
      .slice_dsp_data(slice_dsp_data[64*r +: 64]),
      .slice_tbl_valid(slice_tbl_valid[2*r +: 2]),
      .slice_tbl_write(slice_tbl_write[2*r +: 2]),
      .slice_tbl_table(slice_tbl_table[6*r +: 6]),
      .slice_tbl_addr(slice_tbl_addr[20*r +: 20]),
      .slice_tbl_wdata(slice_tbl_wdata[64*r +: 64]),
      .slice_sts_valid(slice_sts_valid[2*r +: 2]),
      .slice_sts_error(slice_sts_error[2*r +: 2]),
      .slice_sts_rdata(slice_sts_rdata[64*r +: 64]),
      .slice_sts_busy(slice_sts_busy[2*r +: 2]),
      .slice_acc_valid(slice_acc_valid[2*r +: 2]),
      .slice_acc_field(slice_acc_field[6*r +: 6]),
      .slice_acc_entry(slice_acc_entry[4*r +: 4]),
      .slice_acc_data(slice_acc_data[128*r +: 128])
    );
  end

  // slices
  mce_slice u_slice [NUM_SLICES-1:0] (
    .clk(clk),
    .rst(slice_rst),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(4'd0),
    .scan_out(slice_scan_out),
    .dsp_valid(slice_dsp_valid),
    .dsp_addr(slice_dsp_addr),
    .dsp_data(slice_dsp_data),
    .acc_valid(slice_acc_valid),
    .acc_field(slice_acc_field),
    .acc_entry(slice_acc_entry),
    .acc_data(slice_acc_data),
    .xrq_valid(xrq_valid),
    .xrq_bank(xrq_bank),
    .xrq_row(xrq_row),
    .xrq_word(xrq_word),
    .xrs_valid(xrs_valid),
    .xrs_data(xrs_data),
    .bkq_valid(bkq_valid),
    .bkq_row(bkq_row),
    .bkq_word(bkq_word),
    .bks_valid(bks_valid),
    .bks_data(bks_data),
    .tbl_valid(slice_tbl_valid),
    .tbl_write(slice_tbl_write),
    .tbl_table(slice_tbl_table),
    .tbl_addr(slice_tbl_addr),
    .tbl_wdata(slice_tbl_wdata),
    .sts_valid(slice_sts_valid),
    .sts_error(slice_sts_error),
    .sts_rdata(slice_sts_rdata),
    .sts_busy(slice_sts_busy)
  );

  // direction-table crossbar
  mce_xbar u_xbar (
    .clk(clk),
    .row_rst(row_rst),
    .test_en(test_en),
    .xrq_valid(xrq_valid),
    .xrq_bank(xrq_bank),
    .xrq_row(xrq_row),
    .xrq_word(xrq_word),
    .xrs_valid(xrs_valid),
    .xrs_data(xrs_data),
    .bkq_valid(bkq_valid),
    .bkq_row(bkq_row),
    .bkq_word(bkq_word),
    .bks_valid(bks_valid),
    .bks_data(bks_data)
  );

endmodule
