// APB slave on pclk. ID, unmapped addresses and every access while the core is
// in reset are answered here without wait states. All other accesses are sent
// through the crossing as one command, and the transfer ends on its response.
module mce_apb_regs
  import mce_pkg::*;
(
  input  logic pclk,
  input  logic prst,
  input  logic test_en,

  // APB
  input  logic psel,
  input  logic penable,
  input  logic pwrite,
  input  logic [17:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic pready,
  output logic pslverr,

  // crossing
  input  logic core_in_reset,
  input  logic request_idle,
  output logic request_valid,
  output logic request_round,
  output logic request_status,
  output logic request_write,
  output logic request_broadcast,
  output logic [2:0] request_slice,
  output logic [2:0] request_table,
  output logic [9:0] request_index,
  output logic [31:0] request_wdata,
  input  logic response_valid,
  input  logic response_withdrawn,
  input  logic response_error,
  input  logic [31:0] response_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4D43_4501;

  logic gclk;
  logic taken;
  logic waiting;
  logic pready_q;
  logic start;

  logic aligned;
  logic region_registers;
  logic region_broadcast;
  logic region_slice;
  logic [13:0] register_word;
  logic is_id;
  logic is_status;
  logic is_round;
  logic is_latarm;
  logic is_latres;
  logic is_latdat;
  logic [1:0] table_field;
  logic [9:0] word_index;
  logic index_ok;
  logic [2:0] slice_field;
  logic [2:0] slice_table;
  logic slice_field_ok;
  logic monitor_slice_ok;
  logic arm_slice_ok;
  logic broadcast_ok;
  logic slice_ok;
  logic monitor;
  logic needs_core;
  logic local_read;
  logic [31:0] local_data;

  mce_clock_gate u_gate (
    .clk(pclk),
    .enable(prst | psel | waiting | pready_q),
    .test_enable(test_en),
    .gclk(gclk)
  );

  // address map
  assign aligned = paddr[1:0] == 2'd0;
  assign region_registers = aligned && paddr[17:16] == 2'b00;
  assign region_broadcast = aligned && paddr[17:16] == 2'b01;
  assign region_slice = aligned && paddr[17];
  assign register_word = paddr[15:2];

  assign is_id = region_registers && register_word == 14'd0;
  assign is_status = region_registers && register_word == 14'd1;
  assign is_round = region_registers && register_word == 14'd2;
  assign is_latarm = region_registers && register_word == 14'd3;
  assign monitor_slice_ok = {1'b0, paddr[4:2]} < 4'(NUM_SLICES);
  assign is_latres = region_registers && paddr[15:5] == 11'd8 && monitor_slice_ok;
  assign is_latdat = region_registers && paddr[15:5] == 11'd10 && monitor_slice_ok;
  assign arm_slice_ok = {1'b0, pwdata[18:16]} < 4'(NUM_SLICES);

  assign table_field = paddr[13:12];
  assign word_index = paddr[11:2];

  always_comb begin
    case (table_field)
      2'd1: index_ok = ~word_index[9];
      2'd3: index_ok = 1'b1;
      default: index_ok = word_index[9:8] == 2'd0;
    endcase
  end

  // With four slices the slice field's top bit selects the second direction bank.
  always_comb begin
    if (BANKS_PER_SLICE == 2) begin
      slice_field = {1'b0, paddr[15:14]};
      slice_field_ok = ~paddr[16] | (table_field == 2'd3);
      slice_table = paddr[16] ? TABLE_BANK1 : {1'b0, table_field};
    end else begin
      slice_field = paddr[16:14];
      slice_field_ok = 1'b1;
      slice_table = {1'b0, table_field};
    end
  end

  assign broadcast_ok = region_broadcast && paddr[15:14] == 2'd0 && index_ok && pwrite;
  assign slice_ok = region_slice && slice_field_ok && index_ok;
  assign monitor = (is_latarm & pwrite & arm_slice_ok) | ((is_latres | is_latdat) & ~pwrite);

  assign needs_core = (is_status & ~pwrite & ~core_in_reset) | is_round | monitor
                      | broadcast_ok | slice_ok;
  assign local_read = (is_id | is_status) & ~pwrite;
  assign local_data = is_id ? ID_VALUE : {24'd0, 4'(NUM_SLICES), 3'd0, core_in_reset};

  // command
  assign request_round = is_round;
  assign request_status = is_status;
  assign request_write = pwrite;
  assign request_broadcast = region_broadcast;
  assign request_wdata = pwdata;

  always_comb begin
    if (is_latarm) begin
      request_slice = pwdata[18:16];
    end else if (is_latres | is_latdat) begin
      request_slice = paddr[4:2];
    end else begin
      request_slice = slice_field;
    end
    if (is_latarm | is_latres | is_latdat) begin
      request_table = TABLE_MONITOR;
    end else if (region_broadcast) begin
      request_table = {1'b0, table_field};
    end else begin
      request_table = slice_table;
    end
    request_index = is_latdat ? 10'd1 : (is_latres | is_latarm) ? 10'd0 : word_index;
  end

  // transfers
  // A transfer is taken in its first cycle with psel, setup or access, so one
  // left in its access phase by a reset is served once the reset ends.
  assign start = psel & ~taken & ~pready_q;
  assign request_valid = start & needs_core & ~core_in_reset & request_idle;

  always_ff @(posedge gclk) begin
    if (prst) begin
      taken <= 1'b0;
      waiting <= 1'b0;
      pready_q <= 1'b0;
      pslverr <= 1'b0;
      prdata <= 32'd0;
    end else begin
      pready_q <= 1'b0;
      if (psel & penable & pready_q) begin
        taken <= 1'b0;
      end
      if (start & (~needs_core | core_in_reset)) begin
        taken <= 1'b1;
        pready_q <= 1'b1;
        pslverr <= ~local_read;
        prdata <= local_read ? local_data : 32'd0;
      end
      if (request_valid) begin
        taken <= 1'b1;
        waiting <= 1'b1;
      end
      if (waiting & response_valid) begin
        waiting <= 1'b0;
        pready_q <= 1'b1;
        pslverr <= response_withdrawn | response_error;
        prdata <= (response_withdrawn | response_error) ? 32'd0 : response_rdata;
      end
    end
  end

  assign pready = pready_q & ~prst;

endmodule
