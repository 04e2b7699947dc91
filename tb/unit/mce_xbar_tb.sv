// Crossbar testbench: NUM_SLICES requesters and eight banks around mce_xbar
module mce_xbar_tb;
  import mce_pkg::*;

  localparam int N = NUM_SLICES;

  typedef struct {
    int bank;
    int row;
    int word;
    int at;
  } read_t;

  typedef struct {
    int bank;
    int row;
    int word;
    int issued;
  } flight_t;

  typedef struct {
    int requester;
    int bank;
    int pushed;
    int granted;
  } record_t;

  typedef struct {
    bit write;
    int addr;
    int data;
  } table_op_t;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic test_en = 1'b0;
  int cycle = 0;
  int errors = 0;

  always #5 clk = ~clk;

  // requester side
  logic req_valid [N];
  logic [2:0] req_bank [N];
  logic [7:0] req_row [N];
  logic [1:0] req_word [N];
  logic req_ready [N];
  logic resp_valid [N];
  logic [31:0] resp_data [N];
  logic drained [N];
  logic sobol_idle [N];
  logic mon_valid [N];
  logic mon_write [N];
  logic [9:0] mon_addr [N];
  logic [31:0] mon_wdata [N];
  logic mon_done [N];
  logic mon_error [N];
  logic [31:0] mon_rdata [N];

  // bank side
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

  for (genvar r = 0; r < N; r++) begin : g_req
    mce_xreq u_xreq (
      .clk(clk),
      .rst(rst),
      .test_en(test_en),
      .req_valid(req_valid[r]),
      .req_bank(req_bank[r]),
      .req_row(req_row[r]),
      .req_word(req_word[r]),
      .req_ready(req_ready[r]),
      .resp_valid(resp_valid[r]),
      .resp_data(resp_data[r]),
      .xrq_valid(xrq_valid[r]),
      .xrq_bank(xrq_bank[3*r +: 3]),
      .xrq_row(xrq_row[8*r +: 8]),
      .xrq_word(xrq_word[2*r +: 2]),
      .xrs_valid(xrs_valid[r]),
      .xrs_data(xrs_data[32*r +: 32]),
      .drained(drained[r]),
      .sobol_idle(sobol_idle[r]),
      .block_loading(1'b0),
      .tab_valid(mon_valid[r]),
      .tab_write(mon_write[r]),
      .tab_addr(mon_addr[r]),
      .tab_wdata(mon_wdata[r]),
      .tab_done(mon_done[r]),
      .tab_error(mon_error[r]),
      .tab_rdata(mon_rdata[r])
    );
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank
    mce_bank u_bank (
      .clk(clk),
      .rst(rst),
      .test_en(test_en),
      .bkq_valid(bkq_valid[b]),
      .bkq_row(bkq_row[8*b +: 8]),
      .bkq_word(bkq_word[2*b +: 2]),
      .bks_valid(bks_valid[b]),
      .bks_data(bks_data[32*b +: 32]),
      .tab_valid(tab_valid[b]),
      .tab_write(tab_write[b]),
      .tab_addr(tab_addr[b]),
      .tab_wdata(tab_wdata[b]),
      .tab_done(tab_done[b]),
      .tab_rdata(tab_rdata[b])
    );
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

  // model state
  logic [31:0] memory [8][1024];
  read_t pending [N][$];
  flight_t flight [N][$];
  record_t records [$];
  table_op_t table_ops [8][$];
  bit table_busy [8];
  table_op_t table_current [8];
  bit arm_sent [N];
  int latencies [$];
  int reads_checked = 0;
  int table_checked = 0;
  int max_outstanding = 0;
  int monitor_count [N];

  function automatic void fail(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endfunction

  // One cycle: observe the registered outputs just after the edge, then drive.
  task automatic step();
    @(posedge clk);
    #1;
    cycle++;
    for (int r = 0; r < N; r++) begin
      if (xrq_valid[r]) begin
        if (arm_sent[r]) begin
          arm_sent[r] = 1'b0;
        end else if (pending[r].size() == 0) begin
          fail($sformatf("requester %0d sent a read nobody asked for", r));
        end else begin
          read_t head = pending[r].pop_front();
          flight_t entry;
          if (int'(xrq_bank[3*r +: 3]) != head.bank || int'(xrq_row[8*r +: 8]) != head.row || int'(xrq_word[2*r +: 2]) != head.word) begin
            fail($sformatf("requester %0d request register holds the wrong read", r));
          end
          foreach (flight[r][i]) begin
            if (flight[r][i].bank != head.bank) begin
              fail($sformatf("requester %0d has reads on banks %0d and %0d", r, flight[r][i].bank, head.bank));
            end
          end
          entry.bank = head.bank;
          entry.row = head.row;
          entry.word = head.word;
          entry.issued = cycle;
          flight[r].push_back(entry);
          if (flight[r].size() > max_outstanding) begin
            max_outstanding = flight[r].size();
          end
          if (flight[r].size() > READ_CREDITS) begin
            fail($sformatf("requester %0d has %0d reads in flight", r, flight[r].size()));
          end
        end
      end
      if (resp_valid[r]) begin
        if (flight[r].size() == 0) begin
          fail($sformatf("requester %0d got a response it did not wait for", r));
        end else begin
          flight_t done = flight[r].pop_front();
          record_t record;
          logic [31:0] expected = memory[done.bank][4 * done.row + done.word];
          if (resp_data[r] !== expected) begin
            fail($sformatf("requester %0d bank %0d row %0d word %0d: got %08x, expected %08x", r, done.bank, done.row, done.word, resp_data[r], expected));
          end
          latencies.push_back(cycle - done.issued);
          reads_checked++;
          record.requester = r;
          record.bank = done.bank;
          record.pushed = done.issued + 1;
          record.granted = cycle - 7;
          records.push_back(record);
        end
      end
    end

    // drive requests
    for (int r = 0; r < N; r++) begin
      if (pending[r].size() != 0 && pending[r][0].at <= cycle) begin
        req_valid[r] = 1'b1;
        req_bank[r] = 3'(pending[r][0].bank);
        req_row[r] = 8'(pending[r][0].row);
        req_word[r] = 2'(pending[r][0].word);
      end else begin
        req_valid[r] = 1'b0;
      end
    end

    // bank tables
    for (int b = 0; b < 8; b++) begin
      tab_valid[b] = 1'b0;
      if (table_busy[b] && tab_done[b]) begin
        table_busy[b] = 1'b0;
        if (!table_current[b].write) begin
          if (tab_rdata[b] !== memory[b][table_current[b].addr]) begin
            fail($sformatf("bank %0d table word %0d: got %08x, expected %08x", b, table_current[b].addr, tab_rdata[b], memory[b][table_current[b].addr]));
          end
          table_checked++;
        end
      end else if (!table_busy[b] && table_ops[b].size() != 0) begin
        table_current[b] = table_ops[b].pop_front();
        table_busy[b] = 1'b1;
        tab_valid[b] = 1'b1;
        tab_write[b] = table_current[b].write;
        tab_addr[b] = 10'(table_current[b].addr);
        tab_wdata[b] = table_current[b].data;
        if (table_current[b].write) begin
          memory[b][table_current[b].addr] = table_current[b].data;
        end
      end
    end
  endtask

  task automatic run(int cycles);
    repeat (cycles) begin
      step();
    end
  endtask

  function automatic bit quiet();
    for (int r = 0; r < N; r++) begin
      if (pending[r].size() != 0 || flight[r].size() != 0 || !drained[r]) begin
        return 1'b0;
      end
    end
    for (int b = 0; b < 8; b++) begin
      if (table_busy[b] || table_ops[b].size() != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic settle();
    int limit = 200000;
    while (!quiet() && limit > 0) begin
      step();
      limit--;
    end
    if (limit == 0) begin
      fail("traffic did not drain");
    end
    run(3);
  endtask

  function automatic void add_read(int r, int bank, int row, int word, int at);
    read_t read;
    read.bank = bank;
    read.row = row;
    read.word = word;
    read.at = at;
    pending[r].push_back(read);
  endfunction

  // Latency and round-robin check of the records since the last call
  // A read is eligible from the cycle it is in the queue and its requester's
  // previous read has been granted. While it waits, its bank must grant on
  // every cycle and grant every other requester at most once.
  function automatic void check_records(bit exact, string name);
    int owner [int];
    int worst = 0;
    int best = 1 << 30;
    int last_grant [N];
    foreach (last_grant[r]) begin
      last_grant[r] = -1;
    end
    foreach (records[i]) begin
      int key = records[i].bank * (1 << 24) + records[i].granted;
      if (owner.exists(key)) begin
        fail($sformatf("%s: bank %0d granted twice in cycle %0d", name, records[i].bank, records[i].granted));
      end
      owner[key] = records[i].requester;
    end
    foreach (records[i]) begin
      int r = records[i].requester;
      int eligible = records[i].pushed;
      int seen [N];
      int latency = records[i].granted + 7 - (records[i].pushed - 1);
      if (latency > worst) worst = latency;
      if (latency < best) best = latency;
      if (last_grant[r] + 1 > eligible) begin
        eligible = last_grant[r] + 1;
      end
      if (records[i].granted < eligible) begin
        fail($sformatf("%s: requester %0d granted before it could be", name, r));
      end
      foreach (seen[q]) begin
        seen[q] = 0;
      end
      for (int c = eligible; c < records[i].granted; c++) begin
        int key = records[i].bank * (1 << 24) + c;
        if (!owner.exists(key)) begin
          fail($sformatf("%s: bank %0d idle in cycle %0d while requester %0d waited", name, records[i].bank, c, r));
        end else begin
          seen[owner[key]]++;
          if (seen[owner[key]] > 1) begin
            fail($sformatf("%s: bank %0d granted requester %0d twice while requester %0d waited", name, records[i].bank, owner[key], r));
          end
        end
      end
      last_grant[r] = records[i].granted;
      if (exact && latency != 8) begin
        fail($sformatf("%s: requester %0d bank %0d latency %0d", name, r, records[i].bank, latency));
      end
      if (latency < 8) begin
        fail($sformatf("%s: latency %0d below 8", name, latency));
      end
    end
    $display("%s: %0d reads, latency %0d to %0d cycles", name, records.size(), best, worst);
    records.delete();
  endfunction

  // monitor access on the table port of one requester
  task automatic monitor_op(int r, bit write, int addr, int data, output logic [31:0] rdata, output logic error);
    mon_valid[r] = 1'b1;
    mon_write[r] = write;
    mon_addr[r] = 10'(addr);
    mon_wdata[r] = data;
    if (write && drained[r] && sobol_idle[r]) begin
      arm_sent[r] = 1'b1;
    end
    step();
    mon_valid[r] = 1'b0;
    if (!mon_done[r]) begin
      fail($sformatf("requester %0d monitor access not done after one cycle", r));
    end
    rdata = mon_rdata[r];
    error = mon_error[r];
  endtask

  // arm every requester at once, then read the results
  task automatic monitor_all(int bank_of [N], int row_of [N], int word_of [N]);
    for (int r = 0; r < N; r++) begin
      mon_valid[r] = 1'b1;
      mon_write[r] = 1'b1;
      mon_addr[r] = '0;
      mon_wdata[r] = {18'd0, 3'(bank_of[r]), 8'(row_of[r]), 1'b0, 2'(word_of[r])};
      arm_sent[r] = 1'b1;
    end
    step();
    for (int r = 0; r < N; r++) begin
      mon_valid[r] = 1'b0;
      if (!mon_done[r] || mon_error[r]) begin
        fail($sformatf("requester %0d arm refused", r));
      end
    end
    run(8 + 4 * N);
    for (int r = 0; r < N; r++) begin
      logic [31:0] result;
      logic [31:0] word;
      logic error;
      monitor_op(r, 1'b0, 0, 0, result, error);
      monitor_op(r, 1'b0, 1, 0, word, error);
      monitor_count[r] = int'(result[7:0]);
      if (!result[31]) begin
        fail($sformatf("requester %0d monitor not done", r));
      end
      if (word !== memory[bank_of[r]][4 * row_of[r] + word_of[r]]) begin
        fail($sformatf("requester %0d monitor word %08x, expected %08x", r, word, memory[bank_of[r]][4 * row_of[r] + word_of[r]]));
      end
    end
  endtask

  initial begin
    automatic int monitor_reads = 0;
    int bank_of [N];
    int row_of [N];
    int word_of [N];
    logic [31:0] rdata;
    logic error;

    for (int r = 0; r < N; r++) begin
      req_valid[r] = 1'b0;
      sobol_idle[r] = 1'b1;
      mon_valid[r] = 1'b0;
      mon_write[r] = 1'b0;
      mon_addr[r] = '0;
      mon_wdata[r] = '0;
      arm_sent[r] = 1'b0;
    end
    for (int b = 0; b < 8; b++) begin
      tab_valid[b] = 1'b0;
      tab_write[b] = 1'b0;
      tab_addr[b] = '0;
      tab_wdata[b] = '0;
      table_busy[b] = 1'b0;
    end
    run(4);
    rst = 1'b0;
    run(2);

    // load every bank over its table port and read a sample back
    for (int b = 0; b < 8; b++) begin
      for (int a = 0; a < 1024; a++) begin
        table_op_t op;
        op.write = 1'b1;
        op.addr = a;
        op.data = $urandom();
        table_ops[b].push_back(op);
      end
      for (int a = 0; a < 1024; a += 7) begin
        table_op_t op;
        op.write = 1'b0;
        op.addr = a;
        op.data = 0;
        table_ops[b].push_back(op);
      end
    end
    settle();
    $display("table load: %0d words written, %0d read back", 8 * 1024, table_checked);

    // every requester reads every bank alone
    for (int r = 0; r < N; r++) begin
      for (int b = 0; b < 8; b++) begin
        add_read(r, b, $urandom_range(0, 255), $urandom_range(0, 3), 0);
        settle();
      end
    end
    check_records(1'b1, "lone reads");

    // streams, every requester on its own bank
    for (int shift = 0; shift < 8; shift++) begin
      for (int r = 0; r < N; r++) begin
        for (int i = 0; i < 12; i++) begin
          add_read(r, (r + shift) % 8, $urandom_range(0, 255), $urandom_range(0, 3), 0);
        end
      end
      settle();
    end
    check_records(1'b1, "streams on distinct banks");

    // monitor of every requester on every bank
    for (int shift = 0; shift < 8; shift++) begin
      for (int r = 0; r < N; r++) begin
        bank_of[r] = (r + shift) % 8;
        row_of[r] = $urandom_range(0, 255);
        word_of[r] = $urandom_range(0, 3);
      end
      monitor_all(bank_of, row_of, word_of);
      for (int r = 0; r < N; r++) begin
        monitor_reads++;
        if (monitor_count[r] != 8) begin
          fail($sformatf("monitor requester %0d bank %0d counted %0d", r, bank_of[r], monitor_count[r]));
        end
      end
    end
    $display("monitor: %0d reads, every count 8", monitor_reads);

    // monitors of all requesters on one bank
    begin
      int seen [int];
      for (int r = 0; r < N; r++) begin
        bank_of[r] = 3;
        row_of[r] = r;
        word_of[r] = r % 4;
      end
      monitor_all(bank_of, row_of, word_of);
      for (int r = 0; r < N; r++) begin
        seen[monitor_count[r]] = r;
      end
      for (int c = 8; c < 8 + N; c++) begin
        if (!seen.exists(c)) begin
          fail($sformatf("contended monitors: no requester counted %0d", c));
        end
      end
      for (int c = 9; c < 8 + N; c++) begin
        if (seen.exists(c) && seen.exists(c - 1) && seen[c] != (seen[c - 1] + 1) % N) begin
          fail("contended monitors not in round-robin order");
        end
      end
      $write("contended monitors on bank 3, counts by requester:");
      for (int r = 0; r < N; r++) begin
        $write(" %0d", monitor_count[r]);
      end
      $display("");
    end

    // all requesters on one bank, four reads each
    for (int bank = 0; bank < 8; bank += 5) begin
      int order [$];
      order.delete();
      for (int r = 0; r < N; r++) begin
        for (int i = 0; i < 4; i++) begin
          add_read(r, bank, $urandom_range(0, 255), $urandom_range(0, 3), cycle + 1);
        end
      end
      settle();
      foreach (records[i]) begin
        order.push_back(records[i].requester);
      end
      for (int i = 1; i < order.size(); i++) begin
        if (order[i] != (order[i - 1] + 1) % N) begin
          fail($sformatf("bank %0d grant order breaks round robin at grant %0d", bank, i));
        end
      end
      check_records(1'b0, $sformatf("all on bank %0d", bank));
    end

    // credits: six reads in a row wait for the first response
    begin
      int issue_cycles [$];
      int first_response;
      for (int i = 0; i < 6; i++) begin
        add_read(0, 2, i, 0, cycle + 1);
      end
      while (pending[0].size() != 0 || flight[0].size() != 0) begin
        automatic int waiting = pending[0].size();
        step();
        if (pending[0].size() != waiting) begin
          issue_cycles.push_back(cycle);
        end
      end
      first_response = issue_cycles[0] + 8;
      if (issue_cycles[3] != issue_cycles[0] + 3 || issue_cycles[4] != first_response + 1 || issue_cycles[5] != first_response + 2) begin
        fail($sformatf("credit timing: issues at %p", issue_cycles));
      end
      $display("credits: reads enter the request register at %p (relative to the first: +%0d)", issue_cycles, issue_cycles[4] - issue_cycles[0]);
      settle();
      check_records(1'b1, "credits");
    end

    // one bank at a time: a read of another bank waits for the last response
    begin
      int issue_cycles [$];
      add_read(1, 2, 10, 1, cycle + 1);
      add_read(1, 2, 11, 2, cycle + 1);
      add_read(1, 3, 12, 3, cycle + 1);
      add_read(1, 3, 13, 0, cycle + 1);
      add_read(1, 4, 14, 1, cycle + 1);
      while (pending[1].size() != 0 || flight[1].size() != 0) begin
        automatic int waiting = pending[1].size();
        step();
        if (pending[1].size() != waiting) begin
          issue_cycles.push_back(cycle);
        end
      end
      if (issue_cycles[1] != issue_cycles[0] + 1 || issue_cycles[2] != issue_cycles[1] + 9 || issue_cycles[3] != issue_cycles[2] + 1 || issue_cycles[4] != issue_cycles[3] + 9) begin
        fail($sformatf("bank rule timing: issues at %p", issue_cycles));
      end
      $display("bank rule: issues at %p", issue_cycles);
      settle();
      check_records(1'b1, "bank rule");
    end

    // arms that must be refused
    begin
      add_read(2, 6, 1, 1, cycle + 1);
      add_read(2, 6, 2, 2, cycle + 1);
      step();
      step();
      monitor_op(2, 1'b1, 0, {18'd0, 3'd5, 8'd7, 1'b0, 2'd1}, rdata, error);
      if (!error) begin
        fail("arm with reads in flight accepted");
      end
      settle();
      sobol_idle[3 % N] = 1'b0;
      monitor_op(3 % N, 1'b1, 0, {18'd0, 3'd5, 8'd7, 1'b0, 2'd1}, rdata, error);
      if (!error) begin
        fail("arm with the Sobol unit busy accepted");
      end
      sobol_idle[3 % N] = 1'b1;
      run(20);
      monitor_op(3 % N, 1'b1, 0, {18'd0, 3'd5, 8'd7, 1'b0, 2'd1}, rdata, error);
      if (error) begin
        fail("arm refused while drained and idle");
      end
      run(20);
      monitor_op(3 % N, 1'b0, 0, 0, rdata, error);
      if (rdata !== {1'b1, 23'd0, 8'd8}) begin
        fail($sformatf("monitor result %08x after the refused arms", rdata));
      end
      monitor_op(3 % N, 1'b0, 1, 0, rdata, error);
      if (rdata !== memory[5][4 * 7 + 1]) begin
        fail("monitor word wrong after the refused arms");
      end
      monitor_op(3 % N, 1'b0, 2, 0, rdata, error);
      if (rdata !== 32'd0) begin
        fail("monitor address 2 not zero");
      end
      check_records(1'b1, "refused arms");
      $display("refused arms: checked");
    end

    // random traffic, with table reads, and table writes to row 255 that no read uses
    begin
      int burst_left [N];
      int burst_bank [N];
      foreach (burst_left[r]) begin
        burst_left[r] = 0;
      end
      for (int t = 0; t < 30000; t++) begin
        for (int r = 0; r < N; r++) begin
          if (pending[r].size() < 2 && $urandom_range(0, 3) == 0) begin
            if (burst_left[r] == 0) begin
              burst_left[r] = $urandom_range(1, 8);
              burst_bank[r] = $urandom_range(0, 7);
              if ($urandom_range(0, 2) == 0) begin
                burst_bank[r] = 1;
              end
            end
            add_read(r, burst_bank[r], $urandom_range(0, 254), $urandom_range(0, 3), cycle + $urandom_range(0, 2));
            burst_left[r]--;
          end
        end
        for (int b = 0; b < 8; b++) begin
          if (table_ops[b].size() == 0 && $urandom_range(0, 15) == 0) begin
            table_op_t op;
            op.write = 1'($urandom_range(0, 1));
            op.addr = op.write ? 1020 + $urandom_range(0, 3) : $urandom_range(0, 1023);
            op.data = $urandom();
            table_ops[b].push_back(op);
          end
        end
        step();
      end
      settle();
      check_records(1'b0, "random traffic");
      for (int b = 0; b < 8; b++) begin
        for (int a = 1020; a < 1024; a++) begin
          table_op_t op;
          op.write = 1'b0;
          op.addr = a;
          op.data = 0;
          table_ops[b].push_back(op);
          add_read(0, b, 255, a - 1020, cycle + 1);
        end
        settle();
      end
      check_records(1'b1, "row 255 after table writes");
    end

    $display("requests checked %0d, table reads checked %0d, most reads in flight %0d", reads_checked, table_checked, max_outstanding);
    begin
      int histogram [int];
      foreach (latencies[i]) begin
        if (histogram.exists(latencies[i])) begin
          histogram[latencies[i]]++;
        end else begin
          histogram[latencies[i]] = 1;
        end
      end
      $write("latency histogram (cycles:reads):");
      foreach (histogram[l]) begin
        $write(" %0d:%0d", l, histogram[l]);
      end
      $display("");
    end
    if (errors == 0) begin
      $display("PASS mce_xbar_tb NUM_SLICES=%0d", N);
    end else begin
      $display("FAIL mce_xbar_tb NUM_SLICES=%0d: %0d errors", N, errors);
    end
    $finish;
  end

endmodule
