// Read crossbar from the slices' requesters to the eight direction banks.
// A request is taken into its requester's queue (edge 1), granted by the bank's
// round-robin arbiter into the bank stage (edge 2) and read by the bank's slice.
// The bank answers at a fixed time, so the spine keeps the requester's tag and
// steers the word through the response stages in the bank's row (edge 6) and
// in the requester's row (edge 7).
// Every stage sits in the generate block of its row, with that row's reset. A
// clock gate is kept only where its enable comes from its own row's registers
// and pins (the queues and the ports' tag and response stages). The arbiters
// and the requesters' response stages take requests and words from every row,
// so they are load-enable registers on the row's clock.
module mce_xbar
  import mce_pkg::*;
#(
  localparam int NUM_ROWS = NUM_SLICES / 2,
  localparam int ROW_PORTS = NUM_BANKS / NUM_ROWS
) (
  input  logic clk,
  input  logic [NUM_ROWS-1:0] row_rst,
  input  logic test_en,
  input  logic [NUM_SLICES-1:0] xrq_valid,
  input  logic [3*NUM_SLICES-1:0] xrq_bank,
  input  logic [8*NUM_SLICES-1:0] xrq_row,
  input  logic [2*NUM_SLICES-1:0] xrq_word,
  output logic [NUM_SLICES-1:0] xrs_valid,
  output logic [32*NUM_SLICES-1:0] xrs_data,
  output logic [NUM_BANKS-1:0] bkq_valid,
  output logic [8*NUM_BANKS-1:0] bkq_row,
  output logic [2*NUM_BANKS-1:0] bkq_word,
  input  logic [NUM_BANKS-1:0] bks_valid,
  input  logic [32*NUM_BANKS-1:0] bks_data
);

  logic [NUM_SLICES-1:0] head_valid;
  logic [NUM_SLICES-1:0] second_valid;
  logic [NUM_BANKS-1:0] bank_select [NUM_SLICES];
  logic [NUM_SLICES-1:0] bank_request [NUM_BANKS];
  logic [10*NUM_SLICES-1:0] head_entry;
  logic [10*NUM_SLICES-1:0] second_entry;
  logic [NUM_SLICES-1:0] granted [NUM_BANKS];
  logic [NUM_SLICES-1:0] pop;
  logic [NUM_SLICES-1:0] resp_select [NUM_BANKS];
  logic [31:0] resp_data [NUM_BANKS];
  logic [NUM_SLICES-1:0] route_valid;
  logic [31:0] route_data [NUM_SLICES];

  for (genvar k = 0; k < NUM_ROWS; k++) begin : g_row

    // requesters 2k and 2k + 1: queue and response stage
    for (genvar i = 0; i < 2; i++) begin : g_requester
      localparam int R = 2 * k + i;

      // Keep names these registers after themselves through flattening, so
      // that layout reads their row from the name.
      (* keep *) logic response_valid;
      (* keep *) logic [31:0] response_data;

      mce_xbar_queue u_queue (
        .clk(clk),
        .rst(row_rst[k]),
        .test_en(test_en),
        .push(xrq_valid[R]),
        .push_bank(xrq_bank[3*R +: 3]),
        .push_entry({xrq_row[8*R +: 8], xrq_word[2*R +: 2]}),
        .pop(pop[R]),
        .head_valid(head_valid[R]),
        .second_valid(second_valid[R]),
        .bank_select(bank_select[R]),
        .head_entry(head_entry[10*R +: 10]),
        .second_entry(second_entry[10*R +: 10])
      );

      always_ff @(posedge clk) begin
        if (row_rst[k]) begin
          response_valid <= 1'b0;
        end else begin
          response_valid <= route_valid[R];
        end
      end

      always_ff @(posedge clk) begin
        if (route_valid[R]) begin
          response_data <= route_data[R];
        end
      end

      assign xrs_valid[R] = response_valid;
      assign xrs_data[32*R +: 32] = response_data;
    end

    // bank ports of the row's slices: arbiter, bank, tag and response stages
    for (genvar j = 0; j < ROW_PORTS; j++) begin : g_bank
      localparam int B = ROW_PORTS * k + j;

      mce_xbar_port u_port (
        .clk(clk),
        .rst(row_rst[k]),
        .test_en(test_en),
        .head_valid(head_valid),
        .second_valid(second_valid),
        .bank_request(bank_request[B]),
        .head_entry(head_entry),
        .second_entry(second_entry),
        .granted(granted[B]),
        .bkq_valid(bkq_valid[B]),
        .bkq_row(bkq_row[8*B +: 8]),
        .bkq_word(bkq_word[2*B +: 2]),
        .bks_valid(bks_valid[B]),
        .bks_data(bks_data[32*B +: 32]),
        .resp_select(resp_select[B]),
        .resp_data(resp_data[B])
      );
    end
  end

  // requests by bank, and queue pops one cycle after the grant
  always_comb begin
    pop = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      pop = pop | granted[b];
      for (int r = 0; r < NUM_SLICES; r++) begin
        bank_request[b][r] = bank_select[r][b];
      end
    end
  end

  // Response routing
  // A requester's reads are all on one bank, so at most one bank answers it
  // in a cycle and an OR of the matching words is enough.
  always_comb begin
    for (int r = 0; r < NUM_SLICES; r++) begin
      route_valid[r] = 1'b0;
      route_data[r] = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (resp_select[b][r]) begin
          route_valid[r] = 1'b1;
          route_data[r] = route_data[r] | resp_data[b];
        end
      end
    end
  end

endmodule
