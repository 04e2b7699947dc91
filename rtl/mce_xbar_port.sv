// Spine side of one bank: round-robin arbiter, bank stage, tag delay and response stage
module mce_xbar_port
  import mce_pkg::*;
#(
  localparam int TAG_BITS = $clog2(NUM_SLICES)
) (
  input  logic clk,
  input  logic rst,
  input  logic test_en,
  input  logic [NUM_SLICES-1:0] head_valid,
  input  logic [NUM_SLICES-1:0] second_valid,
  input  logic [NUM_SLICES-1:0] bank_request,
  input  logic [10*NUM_SLICES-1:0] head_entry,
  input  logic [10*NUM_SLICES-1:0] second_entry,

  // Keep names these registers after themselves through flattening, so that
  // layout reads their row from the name.
  (* keep *) output logic [NUM_SLICES-1:0] granted,
  (* keep *) output logic bkq_valid,
  (* keep *) output logic [7:0] bkq_row,
  (* keep *) output logic [1:0] bkq_word,
  input  logic bks_valid,
  input  logic [31:0] bks_data,
  (* keep *) output logic [NUM_SLICES-1:0] resp_select,
  (* keep *) output logic [31:0] resp_data
);

  logic [NUM_SLICES-1:0] request;
  logic [NUM_SLICES-1:0] masked;
  logic [NUM_SLICES-1:0] grant;
  logic [NUM_SLICES-1:0] priority_mask;
  logic [9:0] selected;
  logic [TAG_BITS-1:0] grant_tag;
  logic [TAG_BITS-1:0] bank_tag;
  logic [TAG_BITS-1:0] port_tag;
  logic [TAG_BITS-1:0] sram_tag;
  logic [TAG_BITS-1:0] data_tag;
  logic port_valid;
  logic sram_valid;
  logic data_valid;
  logic busy;
  logic gclk;

  // Candidates
  // A granted entry leaves its queue one cycle later, because the pop has to
  // travel back to the requester's row. In that cycle the queue's second entry
  // is the candidate, so a requester can be granted on every cycle.
  always_comb begin
    for (int r = 0; r < NUM_SLICES; r++) begin
      request[r] = (granted[r] ? second_valid[r] : head_valid[r]) && bank_request[r];
    end
  end

  // Clock gate
  // Only the tag and response stages are gated, and only by the port's own
  // registers. The requests come from every row and bks_valid from the
  // slice's pin, both too late for a gate that is clocked ahead of its
  // registers, so the arbiter and the bank stage are load-enable registers.
  // data_valid marks the cycle in which the bank answers, so the gate is
  // open at the response stage's edge.
  assign busy = bkq_valid | port_valid | sram_valid | data_valid | |resp_select;

  mce_clock_gate u_gate (
    .clk(clk),
    .enable(rst | busy),
    .test_enable(test_en),
    .gclk(gclk)
  );

  // round-robin grant, first requester above the last one granted
  assign masked = request & priority_mask;
  assign grant = |masked ? masked & (~masked + 1'b1) : request & (~request + 1'b1);

  always_comb begin
    selected = '0;
    grant_tag = '0;
    for (int r = 0; r < NUM_SLICES; r++) begin
      if (grant[r]) begin
        selected = selected | (granted[r] ? second_entry[10*r +: 10] : head_entry[10*r +: 10]);
        grant_tag = grant_tag | TAG_BITS'(r);
      end
    end
  end

  // bank stage
  always_ff @(posedge clk) begin
    if (rst) begin
      granted <= '0;
      bkq_valid <= 1'b0;
      priority_mask <= '1;
    end else begin
      granted <= grant;
      bkq_valid <= |grant;
      if (|grant) begin
        priority_mask <= ~((grant << 1) - 1'b1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (|grant) begin
      bkq_row <= selected[9:2];
      bkq_word <= selected[1:0];
      bank_tag <= grant_tag;
    end
  end

  // Tag delay
  // The bank answers a fixed three cycles after the bank stage, so the
  // requester's tag waits here and meets the data at the response stage.
  always_ff @(posedge gclk) begin
    if (rst) begin
      port_valid <= 1'b0;
      sram_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      port_valid <= bkq_valid;
      sram_valid <= port_valid;
      data_valid <= sram_valid;
    end
  end

  always_ff @(posedge gclk) begin
    port_tag <= bank_tag;
    sram_tag <= port_tag;
    data_tag <= sram_tag;
  end

  // Response stage
  // The tag is decoded here, so the requester rows only AND and OR.
  always_ff @(posedge gclk) begin
    if (rst) begin
      resp_select <= '0;
    end else begin
      resp_select <= bks_valid ? NUM_SLICES'(1) << data_tag : '0;
    end
  end

  always_ff @(posedge gclk) begin
    if (bks_valid) begin
      resp_data <= bks_data;
    end
  end

endmodule
