// Sobol testbench: NUM_SLICES slices of mce_sobol, mce_xreq and their banks around mce_xbar,
// checked against a Gray-code reference x(n) = XOR of v[j] over the set bits j of n ^ (n >> 1)
module mce_sobol_tb;
  import mce_pkg::*;

  localparam int N = NUM_SLICES;
  localparam int BPS = BANKS_PER_SLICE;
  localparam int A = STRIDE_BIT;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic test_en = 1'b0;
  int cycle = 0;
  int errors = 0;

  always #5 clk = ~clk;

  logic fe_start [N];
  logic [31:0] fe_round [N];
  logic req_valid [N];
  logic [2:0] req_bank [N];
  logic [7:0] req_row [N];
  logic [1:0] req_word [N];
  logic req_ready [N];
  logic resp_valid [N];
  logic [31:0] resp_data [N];
  logic point_valid [N];
  logic [31:0] point [N];
  logic busy [N];
  logic idle [N];
  logic drained [N];
  logic st_valid [N];
  logic st_write [N];
  logic [7:0] st_addr [N];
  logic [31:0] st_wdata [N];
  logic st_done [N];
  logic [31:0] st_rdata [N];
  logic mon_valid [N];
  logic mon_done [N];
  logic mon_error [N];
  logic [31:0] mon_rdata [N];
  logic tab_valid [8];
  logic tab_write [8];
  logic [9:0] tab_addr [8];
  logic [31:0] tab_wdata [8];
  logic tab_done [8];
  logic [31:0] tab_rdata [8];

  wire [N-1:0] xrq_valid;
  wire [3*N-1:0] xrq_bank;
  wire [8*N-1:0] xrq_row;
  wire [2*N-1:0] xrq_word;
  wire [N-1:0] xrs_valid;
  wire [32*N-1:0] xrs_data;
  wire [7:0] bkq_valid;
  wire [63:0] bkq_row;
  wire [15:0] bkq_word;
  wire [7:0] bks_valid;
  wire [255:0] bks_data;

  for (genvar s = 0; s < N; s++) begin : g_slice
    mce_sobol u_sobol (
      .clk(clk),
      .rst(rst),
      .test_en(test_en),
      .fe_start(fe_start[s]),
      .fe_round(fe_round[s]),
      .req_valid(req_valid[s]),
      .req_bank(req_bank[s]),
      .req_row(req_row[s]),
      .req_word(req_word[s]),
      .req_ready(req_ready[s]),
      .resp_valid(resp_valid[s]),
      .resp_data(resp_data[s]),
      .point_valid(point_valid[s]),
      .point(point[s]),
      .busy(busy[s]),
      .idle(idle[s]),
      .tab_valid(st_valid[s]),
      .tab_write(st_write[s]),
      .tab_addr(st_addr[s]),
      .tab_wdata(st_wdata[s]),
      .tab_done(st_done[s]),
      .tab_rdata(st_rdata[s])
    );

    mce_xreq u_xreq (
      .clk(clk),
      .rst(rst),
      .test_en(test_en),
      .req_valid(req_valid[s]),
      .req_bank(req_bank[s]),
      .req_row(req_row[s]),
      .req_word(req_word[s]),
      .req_ready(req_ready[s]),
      .resp_valid(resp_valid[s]),
      .resp_data(resp_data[s]),
      .xrq_valid(xrq_valid[s]),
      .xrq_bank(xrq_bank[3*s +: 3]),
      .xrq_row(xrq_row[8*s +: 8]),
      .xrq_word(xrq_word[2*s +: 2]),
      .xrs_valid(xrs_valid[s]),
      .xrs_data(xrs_data[32*s +: 32]),
      .drained(drained[s]),
      .sobol_idle(idle[s]),
      .block_loading(1'b0),
      .tab_valid(mon_valid[s]),
      .tab_write(1'b1),
      .tab_addr(10'd0),
      .tab_wdata(32'd0),
      .tab_done(mon_done[s]),
      .tab_error(mon_error[s]),
      .tab_rdata(mon_rdata[s])
    );

    for (genvar k = 0; k < BPS; k++) begin : g_bank
      localparam int B = s * BPS + k;
      mce_bank u_bank (
        .clk(clk),
        .rst(rst),
        .test_en(test_en),
        .bkq_valid(bkq_valid[B]),
        .bkq_row(bkq_row[8*B +: 8]),
        .bkq_word(bkq_word[2*B +: 2]),
        .bks_valid(bks_valid[B]),
        .bks_data(bks_data[32*B +: 32]),
        .tab_valid(tab_valid[B]),
        .tab_write(tab_write[B]),
        .tab_addr(tab_addr[B]),
        .tab_wdata(tab_wdata[B]),
        .tab_done(tab_done[B]),
        .tab_rdata(tab_rdata[B])
      );
    end
  end

  mce_xbar u_xbar (
    .clk(clk),
    .row_rst({N / 2{rst}}),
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

  // reference
  logic [31:0] direction [256][32];
  logic [31:0] expected [N][$];
  int expected_cycle [N][$];
  int issued [N][$];
  int points_checked = 0;
  int reads_checked = 0;
  int blocks_run = 0;
  int busy_since [N];
  int busy_cycles [$];
  bit ignore_points [N];

  function automatic logic [31:0] sobol_x(int dim, logic [31:0] index);
    logic [31:0] gray = index ^ (index >> 1);
    logic [31:0] x = '0;
    for (int j = 0; j < 32; j++) begin
      if (gray[j]) begin
        x = x ^ direction[dim][j];
      end
    end
    return x;
  endfunction

  function automatic int trailing_ones(logic [31:0] value);
    int count = 0;
    while (count < 32 && value[count]) begin
      count++;
    end
    return count;
  endfunction

  function automatic void fail(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endfunction

  task automatic step();
    @(posedge clk);
    #1;
    cycle++;
    for (int s = 0; s < N; s++) begin
      fe_start[s] = 1'b0;
      st_valid[s] = 1'b0;
      mon_valid[s] = 1'b0;
      if (xrq_valid[s]) begin
        issued[s].push_back(cycle);
      end
      if (resp_valid[s]) begin
        if (issued[s].size() == 0) begin
          fail($sformatf("slice %0d response without a read", s));
        end else begin
          int sent = issued[s].pop_front();
          if (cycle - sent != 8) begin
            fail($sformatf("slice %0d read took %0d cycles", s, cycle - sent));
          end
          reads_checked++;
        end
      end
      if (point_valid[s] && !ignore_points[s]) begin
        if (expected[s].size() == 0) begin
          fail($sformatf("slice %0d unexpected point", s));
        end else begin
          logic [31:0] want = expected[s].pop_front();
          int when = expected_cycle[s].pop_front();
          if (point[s] !== want) begin
            fail($sformatf("slice %0d point %08x, expected %08x", s, point[s], want));
          end
          if (cycle != when) begin
            fail($sformatf("slice %0d point in cycle %0d, expected %0d", s, cycle, when));
          end
          points_checked++;
        end
      end
      if (busy[s] && busy_since[s] < 0) begin
        busy_since[s] = cycle;
      end
      if (!busy[s] && busy_since[s] >= 0) begin
        busy_cycles.push_back(cycle - busy_since[s]);
        busy_since[s] = -1;
      end
    end
    for (int b = 0; b < 8; b++) begin
      tab_valid[b] = 1'b0;
    end
  endtask

  task automatic run(int cycles);
    repeat (cycles) begin
      step();
    end
  endtask

  // start a block in slice s: fe_start is high in this cycle
  task automatic start_block(int s, logic [31:0] round);
    fe_start[s] = 1'b1;
    fe_round[s] = round;
    for (int d = 0; d < 256; d++) begin
      for (int p = 0; p < 4; p++) begin
        expected[s].push_back(sobol_x(d, 4 * (N * round + s) + p));
        expected_cycle[s].push_back(cycle + 18 + 16 * d + 4 * p);
      end
    end
    blocks_run++;
  endtask

  task automatic load_state(logic [31:0] round);
    for (int d = 0; d < 256; d++) begin
      for (int s = 0; s < N; s++) begin
        st_valid[s] = 1'b1;
        st_write[s] = 1'b1;
        st_addr[s] = 8'(d);
        st_wdata[s] = sobol_x(d, 4 * (N * round + s));
      end
      step();
      step();
    end
  endtask

  // read the state back and compare it with the state of the given index
  task automatic check_state(logic [31:0] round, bit last_round, string name);
    int wrong = 0;
    for (int d = 0; d < 256; d++) begin
      for (int s = 0; s < N; s++) begin
        st_valid[s] = 1'b1;
        st_write[s] = 1'b0;
        st_addr[s] = 8'(d);
      end
      step();
      for (int s = 0; s < N; s++) begin
        logic [31:0] want;
        if (last_round) begin
          // the spec's update past the last usable round: x ^ v[a-1] ^ v[(a+t) mod 32]
          want = sobol_x(d, 4 * (N * (round - 1) + s)) ^ direction[d][A - 1] ^ direction[d][(A + trailing_ones(round - 1)) % 32];
        end else begin
          want = sobol_x(d, 4 * (N * round + s));
        end
        if (!st_done[s] || st_rdata[s] !== want) begin
          wrong++;
          if (wrong < 5) begin
            fail($sformatf("%s: slice %0d state %0d is %08x, expected %08x", name, s, d, st_rdata[s], want));
          end
        end
      end
      step();
    end
    if (wrong != 0) begin
      fail($sformatf("%s: %0d state words wrong", name, wrong));
    end
    $display("%s: state of round %0d checked in every slice", name, round);
  endtask

  // blocks of consecutive rounds in every slice, frame-staggered; gap is added to the later frames
  task automatic run_blocks(logic [31:0] first, int count, int gap, bit last_round, string name);
    int base = cycle + 10;
    int pending_starts = N * count;
    load_state(first);
    base = cycle + 10;
    while (pending_starts > 0) begin
      for (int s = 0; s < N; s++) begin
        for (int i = 0; i < count; i++) begin
          if (cycle == base + (4096 / N) * s + i * (4096 + gap)) begin
            start_block(s, first + i);
            pending_starts--;
          end
        end
      end
      step();
    end
    while (busy[N - 1] || busy[0]) begin
      step();
    end
    run(20);
    for (int s = 0; s < N; s++) begin
      if (expected[s].size() != 0) begin
        fail($sformatf("%s: slice %0d missed %0d points", name, s, expected[s].size()));
        expected[s].delete();
        expected_cycle[s].delete();
      end
    end
    check_state(first + count, last_round, name);
  endtask

  initial begin
    for (int s = 0; s < N; s++) begin
      fe_start[s] = 1'b0;
      fe_round[s] = '0;
      st_valid[s] = 1'b0;
      st_write[s] = 1'b0;
      st_addr[s] = '0;
      st_wdata[s] = '0;
      mon_valid[s] = 1'b0;
      busy_since[s] = -1;
      ignore_points[s] = 1'b0;
    end
    for (int b = 0; b < 8; b++) begin
      tab_valid[b] = 1'b0;
      tab_write[b] = 1'b0;
      tab_addr[b] = '0;
      tab_wdata[b] = '0;
    end
    for (int d = 0; d < 256; d++) begin
      for (int j = 0; j < 32; j++) begin
        direction[d][j] = $urandom();
      end
    end
    run(4);
    rst = 1'b0;
    run(2);

    // direction table over the bank table ports
    for (int row = 0; row < 256; row++) begin
      for (int w = 0; w < 4; w++) begin
        for (int b = 0; b < 8; b++) begin
          tab_valid[b] = 1'b1;
          tab_write[b] = 1'b1;
          tab_addr[b] = 10'(4 * row + w);
          tab_wdata[b] = direction[32 * b + row / 8][4 * (row % 8) + w];
        end
        step();
        while (!tab_done[0]) begin
          step();
        end
      end
    end

    run_blocks(0, 6, 0, 1'b0, "rounds 0 to 5");
    run_blocks(32'd1023, 2, 0, 1'b0, "rounds 1023 and 1024");
    run_blocks((32'd1 << (31 - A)) - 1, 2, 37, 1'b0, "rounds 2^(31-a) - 1 and 2^(31-a), second frame 37 cycles late");
    run_blocks(LAST_ROUND - 2, 2, 0, 1'b0, "the two rounds before the last");
    run_blocks(LAST_ROUND, 1, 0, 1'b1, "the last usable round");

    // the monitor is refused while a block runs
    start_block(0, 0);
    expected[0].delete();
    expected_cycle[0].delete();
    ignore_points[0] = 1'b1;
    run(40);
    mon_valid[0] = 1'b1;
    step();
    if (!mon_done[0] || !mon_error[0]) begin
      fail("monitor armed while the Sobol unit was busy");
    end
    while (busy[0]) begin
      step();
    end
    run(20);

    begin
      automatic int low = 1 << 30;
      automatic int high = 0;
      foreach (busy_cycles[i]) begin
        if (busy_cycles[i] < low) low = busy_cycles[i];
        if (busy_cycles[i] > high) high = busy_cycles[i];
      end
      $display("busy spans %0d to %0d cycles (single blocks and runs of back-to-back blocks)", low, high);
    end
    $display("blocks %0d, points checked %0d, crossbar reads checked %0d (all 8 cycles)", blocks_run, points_checked, reads_checked);
    if (errors == 0) begin
      $display("PASS mce_sobol_tb NUM_SLICES=%0d", N);
    end else begin
      $display("FAIL mce_sobol_tb NUM_SLICES=%0d: %0d errors", N, errors);
    end
    $finish;
  end

endmodule
