// Scan shift through every chain of a gate-level netlist
`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef TOP_LEVEL
  localparam int CHAINS = 9;
  localparam logic [CHAINS-1:0] ON_PCLK = 9'h100;
`else
  localparam int CHAINS = 4;
  localparam logic [CHAINS-1:0] ON_PCLK = '0;
`endif
  localparam int MARGIN = 128;
  localparam int MAX_RECORD = 1 << 16;
  localparam realtime PERIOD = 5.0;

  // clocks, 200 MHz; pclk runs a quarter period behind clk
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    forever #(PERIOD / 2) clk = ~clk;
  end

  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) pclk = ~pclk;
  end

  // scan
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Functional inputs and resets change at random every cycle. The shift
  // constraints leave them free, so no chain may depend on them.
`ifdef TOP_LEVEL
  logic rst_n;
  logic presetn;
  logic job_valid;
  logic job_first;
  logic [127:0] job_data;
  logic job_ready;
  logic res_valid;
  logic res_first;
  logic [127:0] res_data;
  logic res_ready;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [17:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  tarberon_mce dut (.*);

  always @(negedge clk) begin
    rst_n <= 1'($urandom);
    job_valid <= 1'($urandom);
    job_first <= 1'($urandom);
    job_data <= {$urandom, $urandom, $urandom, $urandom};
    res_ready <= 1'($urandom);
  end

  always @(negedge pclk) begin
    presetn <= 1'($urandom);
    apb_psel <= 1'($urandom);
    apb_penable <= 1'($urandom);
    apb_pwrite <= 1'($urandom);
    apb_paddr <= 18'($urandom);
    apb_pwdata <= $urandom;
  end
`else
  logic rst;
  logic dsp_valid;
  logic [3:0] dsp_addr;
  logic [31:0] dsp_data;
  logic acc_valid;
  logic [2:0] acc_field;
  logic [1:0] acc_entry;
  logic [63:0] acc_data;
  logic xrq_valid;
  logic [2:0] xrq_bank;
  logic [7:0] xrq_row;
  logic [1:0] xrq_word;
  logic xrs_valid;
  logic [31:0] xrs_data;
  logic bkq_valid;
  logic [7:0] bkq_row;
  logic [1:0] bkq_word;
  logic bks_valid;
  logic [31:0] bks_data;
  logic tbl_valid;
  logic tbl_write;
  logic [2:0] tbl_table;
  logic [9:0] tbl_addr;
  logic [31:0] tbl_wdata;
  logic sts_valid;
  logic sts_error;
  logic [31:0] sts_rdata;
  logic sts_busy;

  mce_slice dut (.*);

  always @(negedge clk) begin
    rst <= 1'($urandom);
    dsp_valid <= 1'($urandom);
    dsp_addr <= 4'($urandom);
    dsp_data <= $urandom;
    xrs_valid <= 1'($urandom);
    xrs_data <= $urandom;
    bkq_valid <= 1'($urandom);
    bkq_row <= 8'($urandom);
    bkq_word <= 2'($urandom);
    tbl_valid <= 1'($urandom);
    tbl_write <= 1'($urandom);
    tbl_table <= 3'($urandom);
    tbl_addr <= 10'($urandom);
    tbl_wdata <= $urandom;
  end
`endif

  // chain lengths and output polarities from the netlist
  int length [CHAINS];
  bit invert [CHAINS];
  int pattern_length [CHAINS];
  int record_length [CHAINS];
  int chains_given;
  int seed;
  bit start = 1'b0;
  logic [CHAINS-1:0] done;

  bit pattern [CHAINS][MAX_RECORD];
  logic response [CHAINS][MAX_RECORD];

  // Patterns differ from chain to chain, so that two chains crossed over
  // cannot pass.
  function automatic void make_pattern(int chain);
    bit [31:0] state;
    state = 32'h9e3779b9 ^ (seed * 32'h85ebca6b) ^ (chain * 32'h27d4eb2f);
    for (int cycle = 0; cycle < record_length[chain]; cycle++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      pattern[chain][cycle] = state[0];
    end
  endfunction

  initial begin
    bit ok;
    ok = 1'b1;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("chains=%d", chains_given) || chains_given != CHAINS) begin
      $display("SCAN FAIL: the netlist has %0d chains, the bench expects %0d", chains_given, CHAINS);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      string length_format;
      string invert_format;
      int flops;
      int polarity;
      length_format = $sformatf("length%0d=%%d", chain);
      invert_format = $sformatf("invert%0d=%%d", chain);
      if (!$value$plusargs(length_format, flops) || !$value$plusargs(invert_format, polarity)) begin
        $display("SCAN FAIL: no length or polarity for chain %0d", chain);
        ok = 1'b0;
      end
      length[chain] = flops;
      invert[chain] = polarity[0];
      pattern_length[chain] = length[chain] + MARGIN;
      record_length[chain] = pattern_length[chain] + length[chain] + MARGIN;
      if (record_length[chain] > MAX_RECORD) begin
        $display("SCAN FAIL: chain %0d of %0d flops is longer than the bench records", chain, length[chain]);
        ok = 1'b0;
      end
    end
    if (!ok) begin
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      make_pattern(chain);
    end
    start = 1'b1;
  end

  // shift: drive at the falling edge, and sample the output before it
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire shift_clock = ON_PCLK[chain] ? pclk : clk;
    int cycle = 0;
    logic drive = 1'b0;
    logic finished = 1'b0;

    assign scan_in[chain] = drive;
    assign done[chain] = finished;

    always @(negedge shift_clock) begin
      if (start && !finished) begin
        response[chain][cycle] = scan_out[chain];
        drive <= pattern[chain][cycle];
        cycle <= cycle + 1;
        if (cycle + 1 == record_length[chain]) begin
          finished <= 1'b1;
        end
      end
    end
  end

  // A pattern bit driven before cycle t comes out at cycle t + length.
  function automatic int mismatches(int chain, int delay, bit flip);
    int count = 0;
    for (int cycle = 0; cycle < pattern_length[chain]; cycle++) begin
      if (response[chain][cycle + delay] !== (pattern[chain][cycle] ^ flip)) begin
        count++;
      end
    end
    return count;
  endfunction

  // The first delay and polarity at which the whole pattern comes out.
  bit measured_flip [CHAINS];

  function automatic int measure(int chain);
    int found;
    int cycle;
    bit flip;
    found = -1;
    for (int delay = 0; found < 0 && delay + pattern_length[chain] <= record_length[chain]; delay++) begin
      for (int polarity = 0; found < 0 && polarity < 2; polarity++) begin
        flip = polarity[0];
        cycle = 0;
        while (cycle < pattern_length[chain] && response[chain][cycle + delay] === (pattern[chain][cycle] ^ flip)) begin
          cycle++;
        end
        if (cycle == pattern_length[chain]) begin
          found = delay;
          measured_flip[chain] = flip;
        end
      end
    end
    return found;
  endfunction

  // check
  initial begin
    int failures;
    failures = 0;
    wait (start);
    wait (&done);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int unknown;
      int delay;
      bit flip;
      bit pass;
      errors = mismatches(chain, length[chain], invert[chain]);
      delay = measure(chain);
      flip = measured_flip[chain];
      unknown = 0;
      for (int cycle = length[chain]; cycle < record_length[chain]; cycle++) begin
        if (response[chain][cycle] !== 1'b0 && response[chain][cycle] !== 1'b1) begin
          unknown++;
        end
      end
      pass = errors == 0 && unknown == 0 && delay == length[chain] && flip == invert[chain];
      if (delay < 0) begin
        $display("chain %0d: %0d flops, %0s; the pattern never comes out whole", chain, length[chain],
                 invert[chain] ? "inverting" : "true");
      end else begin
        $display("chain %0d: %0d flops, %0s; shifts through in %0d cycles, %0s", chain, length[chain],
                 invert[chain] ? "inverting" : "true", delay, flip ? "inverted" : "true");
      end
      $display("chain %0d: %0d of %0d bits wrong, %0d unknown after the flush: %0s",
               chain, errors, pattern_length[chain], unknown, pass ? "pass" : "FAIL");
      if (!pass) begin
        failures++;
      end
    end
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d chains", failures);
    end
    $finish;
  end

  // watchdog
  initial begin
    int longest;
    longest = 0;
    wait (start);
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = record_length[chain] > longest ? record_length[chain] : longest;
    end
    #(PERIOD * (longest + 100));
    $display("SCAN FAIL: watchdog after %0d cycles", longest + 100);
    $finish;
  end

endmodule
