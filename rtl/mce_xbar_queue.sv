// Request queue of one crossbar requester, in the spine beside its row
module mce_xbar_queue
  import mce_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_en,
  input  logic push,
  input  logic [2:0] push_bank,
  input  logic [9:0] push_entry,
  input  logic pop,
  // Keep names the registers behind these after the queue through flattening,
  // so that layout reads their row from the name.
  (* keep *) output logic head_valid,
  (* keep *) output logic second_valid,
  (* keep *) output logic [NUM_BANKS-1:0] bank_select,
  (* keep *) output logic [9:0] head_entry,
  (* keep *) output logic [9:0] second_entry
);

  // Occupancy
  // filled is a thermometer code, filled[i] meaning entry i holds a read, so
  // the arbiters see head and second entry straight from flops. The pop
  // arrives late from the bank rows and only picks between two next states.
  logic [READ_CREDITS-1:0] filled;
  logic [READ_CREDITS-1:0] filled_pop;
  logic [READ_CREDITS-1:0] filled_hold;
  logic [READ_CREDITS-2:0] load_pop;
  logic [READ_CREDITS-1:0] load_hold;
  logic [9:0] entry [READ_CREDITS];
  logic gclk;

  // Clock gate
  // The queue changes only on a push or a pop, and a pop takes the head entry,
  // so the gate opens for a push and while the queue holds a read. Both come
  // from this row, the push from the slice's request register and filled from
  // the queue itself, and the pop from the other rows stays out of the enable.
  mce_clock_gate u_gate (
    .clk(clk),
    .enable(rst | push | filled[0]),
    .test_enable(test_en),
    .gclk(gclk)
  );

  assign head_valid = filled[0];
  assign second_valid = filled[1];
  assign head_entry = entry[0];
  assign second_entry = entry[1];

  assign filled_pop = push ? filled : filled >> 1;
  assign filled_hold = push ? {filled[READ_CREDITS-2:0], 1'b1} : filled;

  // where a push lands, with and without a pop in the same cycle
  for (genvar i = 0; i < READ_CREDITS; i++) begin : g_load
    if (i < READ_CREDITS - 1) begin : g_lower
      assign load_pop[i] = push && filled[i] && !filled[i + 1];
    end
    if (i == 0) begin : g_bottom
      assign load_hold[i] = push && !filled[i];
    end else begin : g_upper
      assign load_hold[i] = push && !filled[i] && filled[i - 1];
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      filled <= '0;
    end else begin
      filled <= pop ? filled_pop : filled_hold;
    end
  end

  // all outstanding reads of a requester are on one bank
  always_ff @(posedge gclk) begin
    if (push) begin
      bank_select <= NUM_BANKS'(1) << push_bank;
    end
  end

  for (genvar i = 0; i < READ_CREDITS; i++) begin : g_entry
    logic [9:0] next_pop;
    logic [9:0] next_hold;

    // After a pop the top entry is empty unless the push lands there, so it
    // takes the pushed read either way.
    if (i == READ_CREDITS - 1) begin : g_top
      assign next_pop = push_entry;
    end else begin : g_lower
      assign next_pop = load_pop[i] ? push_entry : entry[i + 1];
    end
    assign next_hold = load_hold[i] ? push_entry : entry[i];

    always_ff @(posedge gclk) begin
      entry[i] <= pop ? next_pop : next_hold;
    end
  end

endmodule
