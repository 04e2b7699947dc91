// Read crossbar from the slices' requesters to the eight direction banks.
// A request is taken into its requester's queue (edge 1), granted by the bank's
// round-robin arbiter into the bank stage (edge 2) and read by the bank's slice.
// The bank answers at a fixed time, so the spine keeps the requester's tag and
// steers the word through the response stages in the bank's row (edge 6) and
// in the requester's row (edge 7).
// Each requester's queue, each bank's port and each requester's response stage
// has its own clock gate beside its row, opened by that row's inputs and its
// own state, so that no gate's enable crosses the spine.
module mce_xbar
  import mce_pkg::*;
(
  input  logic clk,
  input  logic rst,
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

  // request stage
  for (genvar r = 0; r < NUM_SLICES; r++) begin : g_queue
    mce_xbar_queue u_queue (
      .clk(clk),
      .rst(rst),
      .test_en(test_en),
      .push(xrq_valid[r]),
      .push_bank(xrq_bank[3*r +: 3]),
      .push_entry({xrq_row[8*r +: 8], xrq_word[2*r +: 2]}),
      .pop(pop[r]),
      .head_valid(head_valid[r]),
      .second_valid(second_valid[r]),
      .bank_select(bank_select[r]),
      .head_entry(head_entry[10*r +: 10]),
      .second_entry(second_entry[10*r +: 10])
    );
  end

  // arbiters, bank and response stages
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_port
    mce_xbar_port u_port (
      .clk(clk),
      .rst(rst),
      .test_en(test_en),
      .head_valid(head_valid),
      .second_valid(second_valid),
      .bank_request(bank_request[b]),
      .head_entry(head_entry),
      .second_entry(second_entry),
      .granted(granted[b]),
      .bkq_valid(bkq_valid[b]),
      .bkq_row(bkq_row[8*b +: 8]),
      .bkq_word(bkq_word[2*b +: 2]),
      .bks_valid(bks_valid[b]),
      .bks_data(bks_data[32*b +: 32]),
      .resp_select(resp_select[b]),
      .resp_data(resp_data[b])
    );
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

  // Response stage, requester's row
  // Its gate opens for a routed word and for the cycle that clears the valid.
  for (genvar r = 0; r < NUM_SLICES; r++) begin : g_route
    logic route_gclk;

    mce_clock_gate u_gate (
      .clk(clk),
      .enable(rst | route_valid[r] | xrs_valid[r]),
      .test_enable(test_en),
      .gclk(route_gclk)
    );

    always_ff @(posedge route_gclk) begin
      if (rst) begin
        xrs_valid[r] <= 1'b0;
      end else begin
        xrs_valid[r] <= route_valid[r];
      end
    end

    always_ff @(posedge route_gclk) begin
      xrs_data[32*r +: 32] <= route_data[r];
    end
  end

endmodule
