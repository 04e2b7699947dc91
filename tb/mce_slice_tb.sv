`timescale 1ns/1ps
// Self-checking testbench of one mce_slice, driven at its own ports
module mce_slice_tb;
  import mce_pkg::*;

  localparam int BANK_LATENCY = 3;
  localparam int CROSSBAR_LATENCY = 8;
  localparam int RESET_OUTPUT_CYCLES = 3;
  localparam int ACCESS_TIMEOUT = 1000;
  localparam int CASE_SLICES = 8;
  localparam int SUM_FIELDS = 7;
  localparam int MAX_JOBS = 16;

  // Cycles from a block's control word in the dsp_ pin register to its back
  // end's last sum word on the acc_ pins, and from that word to sts_busy low.
  localparam int SUMS_CYCLES = 8306;
  localparam int BUSY_TAIL_CYCLES = 1;

  // design ports
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;
  logic dsp_valid = 1'b0;
  logic [3:0] dsp_addr = '0;
  logic [31:0] dsp_data = '0;
  logic acc_valid;
  logic [2:0] acc_field;
  logic [1:0] acc_entry;
  logic [63:0] acc_data;
  logic xrq_valid;
  logic [2:0] xrq_bank;
  logic [7:0] xrq_row;
  logic [1:0] xrq_word;
  logic xrs_valid = 1'b0;
  logic [31:0] xrs_data = '0;
  logic [BANKS_PER_SLICE-1:0] bkq_valid = '0;
  logic [8*BANKS_PER_SLICE-1:0] bkq_row = '0;
  logic [2*BANKS_PER_SLICE-1:0] bkq_word = '0;
  logic [BANKS_PER_SLICE-1:0] bks_valid;
  logic [32*BANKS_PER_SLICE-1:0] bks_data;
  logic tbl_valid = 1'b0;
  logic tbl_write = 1'b0;
  logic [2:0] tbl_table = '0;
  logic [9:0] tbl_addr = '0;
  logic [31:0] tbl_wdata = '0;
  logic sts_valid;
  logic sts_error;
  logic [31:0] sts_rdata;
  logic sts_busy;

  mce_slice dut (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .dsp_valid(dsp_valid),
    .dsp_addr(dsp_addr),
    .dsp_data(dsp_data),
    .acc_valid(acc_valid),
    .acc_field(acc_field),
    .acc_entry(acc_entry),
    .acc_data(acc_data),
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
    .tbl_valid(tbl_valid),
    .tbl_write(tbl_write),
    .tbl_table(tbl_table),
    .tbl_addr(tbl_addr),
    .tbl_wdata(tbl_wdata),
    .sts_valid(sts_valid),
    .sts_error(sts_error),
    .sts_rdata(sts_rdata),
    .sts_busy(sts_busy)
  );

  // run settings
  string test_name;
  real clk_period_ns;
  int seed;
  int cycle = 0;
  int errors = 0;
  int watchdog_cycles = 60000;
  logic [31:0] random_state;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 0.943;
    end
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  // watchdog, in cycles since the start of the run
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s did not end within %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Inputs change at falling edges, so every rising edge samples a whole cycle.
  task automatic next_cycle();
    @(posedge clk);
    @(negedge clk);
  endtask

  // Deliberate faults
  // +fault=NAME breaks one check's reference on purpose, and the run must then fail.
  string fault_name;
  bit trace;

  function automatic bit fault(input string name);
    return fault_name == name;
  endfunction

  // Crossbar model
  // Every read on xrq_ is answered on xrs_ eight edges after the request
  // register's, as without contention. With own_bank_routed set, reads of
  // bank 0 pass through this slice's own bank port on the spine's edges 2
  // and 6, as they do for slice 0 in the engine.
  logic [31:0] crossbar_bank [NUM_BANKS][1024];
  bit crossbar_known [NUM_BANKS][1024];
  bit own_bank_routed = 1'b0;
  logic [31:0] crossbar_words [$];
  int crossbar_due [$];
  bit crossbar_from_port [$];
  int port_due [$];
  int port_index [$];
  int routed_reads = 0;

  always @(posedge clk) begin
    int index;

    // The spine's stages are reset with the slice, so nothing returns.
    if (rst === 1'b1) begin
      crossbar_words.delete();
      crossbar_due.delete();
      crossbar_from_port.delete();
      port_due.delete();
      port_index.delete();
    end
    if (xrq_valid === 1'b1) begin
      index = 4 * int'(xrq_row) + int'(xrq_word);
      crossbar_due.push_back(cycle + CROSSBAR_LATENCY - 1);
      if (own_bank_routed && xrq_bank == 3'd0) begin
        crossbar_words.push_back('0);
        crossbar_from_port.push_back(1'b1);
        port_due.push_back(cycle + 2);
        port_index.push_back(index);
      end else begin
        crossbar_words.push_back(crossbar_bank[int'(xrq_bank)][index]);
        crossbar_from_port.push_back(1'b0);
      end
    end

    // bank response taken at the spine's response stage
    foreach (crossbar_due[entry]) begin
      if (crossbar_from_port[entry] && crossbar_due[entry] == cycle + 2) begin
        crossbar_words[entry] = bks_data[31:0];
        crossbar_from_port[entry] = 1'b0;
        routed_reads++;
        if (bks_valid[0] !== 1'b1) begin
          fail("own bank: no answer to a crossbar read");
        end
      end
    end
  end

  always @(negedge clk) begin
    xrs_valid = 1'b0;
    xrs_data = random_word();
    if (crossbar_due.size() > 0 && crossbar_due[0] == cycle) begin
      xrs_valid = 1'b1;
      xrs_data = crossbar_words.pop_front();
      void'(crossbar_due.pop_front());
      void'(crossbar_from_port.pop_front());
    end
  end

  // Port rules
  // Each rising edge sees one whole cycle, and the checks keep the last few
  // cycles of rst and of the bank requests.
  bit checking = 1'b0;
  logic rst_seen [0:BANK_LATENCY + 2];
  logic request_seen [BANKS_PER_SLICE][1:BANK_LATENCY];
  int request_index [BANKS_PER_SLICE][1:BANK_LATENCY];
  logic [31:0] previous_data [BANKS_PER_SLICE];
  bit data_changed [BANKS_PER_SLICE];
  logic [31:0] changed_data [BANKS_PER_SLICE];
  bit table_read_open;
  int table_read_bank;
  int answers_checked = 0;
  int requests_dropped = 0;
  int table_words_seen = 0;

  // direction bank contents as written
  logic [31:0] bank_words [BANKS_PER_SLICE][1024];
  bit bank_known [BANKS_PER_SLICE][1024];

  initial begin
    for (int age = 0; age <= BANK_LATENCY + 2; age++) begin
      rst_seen[age] = 1'b1;
    end
    for (int bank = 0; bank < BANKS_PER_SLICE; bank++) begin
      for (int age = 1; age <= BANK_LATENCY; age++) begin
        request_seen[bank][age] = 1'b0;
        request_index[bank][age] = 0;
      end
    end
  end

  always @(posedge clk) begin
    bit in_reset;
    int index;
    logic [31:0] expected;

    for (int age = BANK_LATENCY + 2; age > 0; age--) begin
      rst_seen[age] = rst_seen[age - 1];
    end
    rst_seen[0] = rst;

    // outputs in reset
    in_reset = 1'b1;
    for (int age = 0; age <= RESET_OUTPUT_CYCLES; age++) begin
      in_reset = in_reset && (rst_seen[age] === 1'b1);
    end
    if (checking && in_reset) begin
      if ((acc_valid !== 1'b0 || xrq_valid !== 1'b0 || bks_valid !== '0 || sts_valid !== 1'b0 ||
           sts_busy !== 1'b0) != fault("reset_outputs")) begin
        fail($sformatf("in reset: acc_valid %b xrq_valid %b bks_valid %b sts_valid %b sts_busy %b",
                       acc_valid, xrq_valid, bks_valid, sts_valid, sts_busy));
      end
    end

    for (int bank = 0; bank < BANKS_PER_SLICE; bank++) begin

      // answers
      if (checking) begin
        if (request_seen[bank][BANK_LATENCY] === 1'b1 && rst_seen[BANK_LATENCY] === 1'b0 &&
            rst_seen[BANK_LATENCY + 1] === 1'b0 && rst_seen[BANK_LATENCY + 2] === 1'b0) begin
          index = request_index[bank][BANK_LATENCY];
          answers_checked++;
          expected = bank_words[bank][index];
          if (fault("bank_data")) begin
            expected = ~expected;
          end
          if (bks_valid[bank] !== 1'b1) begin
            fail($sformatf("bank %0d: no answer to the read of row %0d word %0d", bank, index / 4, index % 4));
          end else if (bank_known[bank][index] && bks_data[32*bank +: 32] !== expected) begin
            fail($sformatf("bank %0d: row %0d word %0d reads 0x%08h, expected 0x%08h", bank, index / 4, index % 4,
                           bks_data[32*bank +: 32], expected));
          end
        end else if (bks_valid[bank] !== 1'b0) begin
          fail($sformatf("bank %0d: bks_valid without a request taken three cycles before", bank));
        end
        if (request_seen[bank][BANK_LATENCY] === 1'b1 && bks_valid[bank] !== 1'b1) begin
          requests_dropped++;
        end
      end

      // data held between answers
      if (checking && data_changed[bank]) begin
        if (!(sts_valid === 1'b1 && table_read_open && table_read_bank == bank && sts_rdata === changed_data[bank])) begin
          fail($sformatf("bank %0d: bks_data changed to 0x%08h with no answer and no table read", bank,
                         changed_data[bank]));
        end else begin
          table_words_seen++;
        end
      end
      data_changed[bank] = 1'b0;
      if (checking && bks_data[32*bank +: 32] !== previous_data[bank] && request_seen[bank][BANK_LATENCY] !== 1'b1) begin
        data_changed[bank] = 1'b1;
        changed_data[bank] = bks_data[32*bank +: 32];
      end
      previous_data[bank] = bks_data[32*bank +: 32];

      for (int age = BANK_LATENCY; age > 1; age--) begin
        request_seen[bank][age] = request_seen[bank][age - 1];
        request_index[bank][age] = request_index[bank][age - 1];
      end
      request_seen[bank][1] = bkq_valid[bank];
      request_index[bank][1] = 4 * int'(bkq_row[8*bank +: 8]) + int'(bkq_word[2*bank +: 2]);
    end
  end

  // Table port
  // One access at a time, answered by one sts_valid cycle.
  task automatic table_access(input bit write, input int table_code, input int address, input logic [31:0] wdata,
                              output bit error, output logic [31:0] rdata);
    int waited;
    if (clk) begin
      @(negedge clk);
    end
    tbl_valid = 1'b1;
    tbl_write = write;
    tbl_table = 3'(table_code);
    tbl_addr = 10'(address);
    tbl_wdata = wdata;
    table_read_open = !write && table_code >= int'(TABLE_BANK0) && table_code < int'(TABLE_BANK0) + BANKS_PER_SLICE;
    table_read_bank = table_code - int'(TABLE_BANK0);
    next_cycle();
    tbl_valid = 1'b0;
    tbl_write = 1'(random_word());
    tbl_table = 3'(random_word());
    tbl_addr = 10'(random_word());
    tbl_wdata = random_word();
    waited = 0;
    while (sts_valid !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > ACCESS_TIMEOUT) begin
        fail($sformatf("table %0d %s of word %0d never answered", table_code, write ? "write" : "read", address));
        table_read_open = 1'b0;
        error = 1'b1;
        rdata = '0;
        return;
      end
    end
    error = sts_error;
    rdata = sts_rdata;
    @(negedge clk);
    if (sts_valid !== 1'b0) begin
      fail("sts_valid high for more than one cycle");
    end
    table_read_open = 1'b0;
  endtask

  // an access that must be answered without error, and a read that must give a word
  task automatic table_write(input int table_code, input int address, input logic [31:0] wdata);
    bit error;
    logic [31:0] rdata;
    table_access(1'b1, table_code, address, wdata, error, rdata);
    if (error) begin
      fail($sformatf("table %0d: write of word %0d refused", table_code, address));
    end
  endtask

  task automatic table_read_expect(input int table_code, input int address, input logic [31:0] expected);
    bit error;
    logic [31:0] rdata;
    table_access(1'b0, table_code, address, 32'd0, error, rdata);
    if (fault("table_read")) begin
      expected = ~expected;
    end
    if (error) begin
      fail($sformatf("table %0d: read of word %0d refused", table_code, address));
    end else if (rdata !== expected) begin
      fail($sformatf("table %0d: word %0d reads 0x%08h, expected 0x%08h", table_code, address, rdata, expected));
    end
  endtask

  // an access that must be refused with zero read data
  task automatic table_refused(input bit write, input int table_code, input int address, input string why);
    bit error;
    logic [31:0] rdata;
    table_access(write, table_code, address, random_word(), error, rdata);
    if (fault("refusal")) begin
      error = !error;
    end
    if (!error || rdata !== 32'd0) begin
      fail($sformatf("table %0d %s of word %0d %s: error %0d, data 0x%08h, expected a refusal", table_code,
                     write ? "write" : "read", address, why, error, rdata));
    end
  endtask

  task automatic write_bank(input int bank, input int index, input logic [31:0] wdata);
    bit error;
    logic [31:0] rdata;
    table_access(1'b1, int'(TABLE_BANK0) + bank, index, wdata, error, rdata);
    if (error) begin
      fail($sformatf("bank %0d: write of word %0d refused", bank, index));
    end else begin
      bank_words[bank][index] = wdata;
      bank_known[bank][index] = 1'b1;
    end
  endtask

  task automatic read_bank(input int bank, input int index);
    bit error;
    logic [31:0] rdata;
    table_access(1'b0, int'(TABLE_BANK0) + bank, index, 32'd0, error, rdata);
    if (error) begin
      fail($sformatf("bank %0d: read of word %0d refused", bank, index));
    end else if (bank_known[bank][index] && rdata !== bank_words[bank][index]) begin
      fail($sformatf("bank %0d: table read of word %0d gives 0x%08h, expected 0x%08h", bank, index, rdata,
                     bank_words[bank][index]));
    end
  endtask

  // a written word of the bank that no table write is changing
  int table_write_index [BANKS_PER_SLICE];

  function automatic int pick_known(input int bank);
    int index;
    index = random_below(1024);
    for (int tries = 0; tries < 1024; tries++) begin
      if (bank_known[bank][index] && index != table_write_index[bank]) begin
        return index;
      end
      index = (index + 1) % 1024;
    end
    return -1;
  endfunction

  // Bank port traffic
  // Each cycle carries a request with the given chance in 16, to a written
  // word, unless the crossbar model has a read for it. With rst high the
  // requests go on, so that the bank's reset is what drops them.
  int port_chance = 0;
  bit port_any_word = 1'b0;

  always @(negedge clk) begin
    int index;
    for (int bank = 0; bank < BANKS_PER_SLICE; bank++) begin
      if (bank == 0 && port_due.size() > 0 && port_due[0] == cycle) begin
        index = port_index.pop_front();
        void'(port_due.pop_front());
        bkq_valid[bank] = 1'b1;
      end else begin
        index = port_any_word ? random_below(1024) : pick_known(bank);
        bkq_valid[bank] = index >= 0 && random_below(16) < port_chance;
        if (index < 0) begin
          index = random_below(1024);
        end
      end
      bkq_row[8*bank +: 8] = 8'(index / 4);
      bkq_word[2*bank +: 2] = 2'(index % 4);
    end
  end

  // resets
  task automatic reset_pulse(input int cycles);
    @(negedge clk);
    rst = 1'b1;
    wait_cycles(cycles);
    @(negedge clk);
    rst = 1'b0;
  endtask

  // bank load and reads beside port traffic
  task automatic bank_traffic(input int bank, input int accesses);
    int index;
    logic [31:0] wdata;
    for (int access = 0; access < accesses; access++) begin
      if (random_below(3) == 0) begin
        index = pick_known(bank);
        read_bank(bank, index);
      end else begin
        index = random_below(1024);
        wdata = random_word();

        // A write to a word whose old value is not on bks_data, so that a load of the
        // merge read into the read-data register would show.
        while (bank_known[bank][index] && bank_words[bank][index] === bks_data[32*bank +: 32]) begin
          index = random_below(1024);
        end
        table_write_index[bank] = index;
        write_bank(bank, index, wdata);
        table_write_index[bank] = -1;
      end
      wait_cycles(random_below(4));
    end
  endtask

  // A request in every cycle holds a table access of the bank back, and it
  // is answered once the port has a free cycle.
  task automatic held_access(input int bank);
    int index;
    int hold;
    index = pick_known(bank);
    hold = 20 + random_below(40);
    port_chance = 16;
    wait_cycles(2);
    @(negedge clk);
    tbl_valid = 1'b1;
    tbl_write = 1'b0;
    tbl_table = 3'(int'(TABLE_BANK0) + bank);
    tbl_addr = 10'(index);
    table_read_open = 1'b1;
    table_read_bank = bank;
    next_cycle();
    tbl_valid = 1'b0;
    for (int wait_cycle = 0; wait_cycle < hold; wait_cycle++) begin
      @(posedge clk);
      if ((sts_valid !== 1'b0) != (fault("held") && wait_cycle == 0)) begin
        fail($sformatf("bank %0d: table read answered beside a request in every cycle", bank));
      end
    end
    @(negedge clk);
    port_chance = 0;
    for (int wait_cycle = 0; wait_cycle < 8 && sts_valid !== 1'b1; wait_cycle++) begin
      @(posedge clk);
    end
    if (sts_valid !== 1'b1 || sts_error !== 1'b0 || sts_rdata !== bank_words[bank][index]) begin
      fail($sformatf("bank %0d: held table read gives valid %b error %b data 0x%08h, expected 0x%08h", bank,
                     sts_valid, sts_error, sts_rdata, bank_words[bank][index]));
    end
    @(negedge clk);
    table_read_open = 1'b0;
    wait_cycles(2);
  endtask

  // Latency monitor
  // An arm sends one read to the crossbar, LATRES and LATDAT come back at
  // indices 0 and 1, and every other index reads zero.
  function automatic logic [31:0] arm_word(input int bank, input int row, input int word);
    return (32'(bank) << 11) | (32'(row) << 3) | 32'(word) | (random_word() & 32'hFFFF_C004);
  endfunction

  task automatic monitor_checks(input int arms);
    int bank;
    int row;
    int word;
    int index;
    bit error;
    logic [31:0] rdata;
    logic [31:0] expected;
    for (int arm = 0; arm < arms; arm++) begin
      bank = random_below(NUM_BANKS);
      row = random_below(256);
      word = random_below(4);
      crossbar_bank[bank][4 * row + word] = random_word();
      table_access(1'b1, int'(TABLE_MONITOR), random_below(1024), arm_word(bank, row, word), error, rdata);
      if (error) begin
        fail($sformatf("monitor arm at bank %0d refused with the slice idle", bank));
        continue;
      end
      wait_cycles(CROSSBAR_LATENCY + 4);
      table_access(1'b0, int'(TABLE_MONITOR), 0, 32'd0, error, rdata);
      expected = {1'b1, 23'd0, 8'(CROSSBAR_LATENCY)};
      if (fault("monitor")) begin
        expected = ~expected;
      end
      if (error || rdata !== expected) begin
        fail($sformatf("monitor index 0 gives 0x%08h (error %0d), expected 0x%08h", rdata, error, expected));
      end
      table_access(1'b0, int'(TABLE_MONITOR), 1, 32'd0, error, rdata);
      if (error || rdata !== crossbar_bank[bank][4 * row + word]) begin
        fail($sformatf("monitor index 1 gives 0x%08h (error %0d), expected 0x%08h", rdata, error,
                       crossbar_bank[bank][4 * row + word]));
      end
      for (int other = 0; other < 4; other++) begin
        index = (other == 0) ? 2 : ((other == 1) ? 1023 : ((other == 2) ? 512 : 3 + random_below(1020)));
        table_access(1'b0, int'(TABLE_MONITOR), index, 32'd0, error, rdata);
        if (error || rdata !== 32'd0) begin
          fail($sformatf("monitor index %0d gives 0x%08h (error %0d), expected zero", index, rdata, error));
        end
      end
    end
  endtask

  // Sum words
  // A job's seven words come on seven consecutive cycles, fields 0 to 6, with
  // the job's entry. The words of job j are added into job_sums[j].
  int post_jobs [$];
  logic [1:0] post_entries [$];
  logic [63:0] job_sums [MAX_JOBS][SUM_FIELDS];
  int post_field = 0;
  int post_job = -1;
  int last_sum_cycle = 0;
  int posts_seen = 0;

  always @(posedge clk) begin
    logic [63:0] word;
    if (trace && acc_valid === 1'b1) begin
      $display("trace: cycle %0d sum field %0d entry %0d data 0x%016h", cycle, acc_field, acc_entry, acc_data);
    end

    // Words cut by a reset are dropped, with the slice's sums.
    if (checking && rst !== 1'b0) begin
      post_field = 0;
    end else if (checking && acc_valid === 1'b1) begin
      word = acc_data;
      if (post_field == 0) begin
        if (post_jobs.size() == 0) begin
          fail($sformatf("sum word of field %0d with no job's sums due", acc_field));
          post_job = -1;
        end else begin
          post_job = post_jobs.pop_front();
          if (acc_entry !== post_entries[0]) begin
            fail($sformatf("sums of job %0d on entry %0d, expected %0d", post_job, acc_entry, post_entries[0]));
          end
          void'(post_entries.pop_front());
        end
      end
      if (acc_field !== 3'(post_field)) begin
        fail($sformatf("sum word of field %0d, expected field %0d", acc_field, post_field));
      end
      if (post_field >= 5 && word[63:32] !== 32'd0) begin
        fail($sformatf("count word of field %0d has upper half 0x%08h", post_field, word[63:32]));
      end
      if (post_job >= 0) begin
        job_sums[post_job][post_field] = job_sums[post_job][post_field] + word;
      end
      post_field = (post_field + 1) % SUM_FIELDS;
      last_sum_cycle = cycle;
      if (post_field == 0) begin
        posts_seen++;
      end
    end else if (checking && post_field != 0) begin
      fail($sformatf("sum words broken off after field %0d", post_field - 1));
      post_field = 0;
    end
  end

  // trace of the block control
  logic busy_before = 1'b0;

  always @(posedge clk) begin
    if (trace && dsp_valid === 1'b1 && dsp_addr == WORD_CONTROL) begin
      $display("trace: cycle %0d control word 0x%08h", cycle, dsp_data);
    end
    if (trace && sts_busy !== busy_before) begin
      $display("trace: cycle %0d sts_busy %b", cycle, sts_busy);
    end
    busy_before = sts_busy;
  end

  // Case files
  // The cases are the engine's: the common table load, descriptors and
  // results summed over eight slices. One slice stands in for each of the
  // eight in turn, with that slice's state and its blocks of every job.
  logic [63:0] table_file [0:8191];
  logic [131:0] beat_file [0:1023];
  logic [31:0] case_state [CASE_SLICES][256];
  logic [31:0] case_coef [CASE_SLICES][512];
  logic [31:0] case_weight [CASE_SLICES][256];
  bit case_coef_known [CASE_SLICES][512];
  bit case_weight_known [CASE_SLICES][256];
  logic [31:0] held_coef [512];
  logic [31:0] held_weight [256];
  bit held_coef_known [512];
  bit held_weight_known [256];
  int job_count;
  logic [15:0] job_id [MAX_JOBS];
  logic [31:0] job_rounds [MAX_JOBS];
  logic [31:0] job_words [MAX_JOBS][11];
  logic [127:0] job_result [MAX_JOBS][4];
  bit job_accepted [MAX_JOBS];

  function automatic bit file_exists(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      return 1'b0;
    end
    $fclose(descriptor);
    return 1'b1;
  endfunction

  task automatic read_case(input string case_name);
    string path;
    int count;
    int job;
    int beat;
    logic [17:0] address;
    logic [31:0] wdata;
    int table_code;
    int word;
    int field;

    path = {"tests/cases/", case_name, "/tables.hex"};
    if (!file_exists(path)) begin
      path = "tests/cases/tables/tables.hex";
    end
    if (!file_exists(path)) begin
      fail({"missing case file ", path});
      finish_run();
    end
    $readmemh(path, table_file);
    count = int'(table_file[0]);
    for (int slice = 0; slice < CASE_SLICES; slice++) begin
      for (int word = 0; word < 1024; word++) begin
        crossbar_known[slice][word] = 1'b0;
        if (word < 512) begin
          case_coef_known[slice][word] = 1'b0;
        end
        if (word < 256) begin
          case_weight_known[slice][word] = 1'b0;
        end
      end
    end
    for (int index = 1; index <= count; index++) begin
      address = table_file[index][49:32];
      wdata = table_file[index][31:0];
      table_code = int'(address[13:12]);
      word = int'(address[11:2]);
      if (address[17:16] == 2'b00) begin
        continue;
      end
      for (int slice = 0; slice < CASE_SLICES; slice++) begin
        field = address[17] ? int'(address[16:14]) : slice;
        if (field != slice) begin
          continue;
        end
        case (table_code)
          0: case_state[slice][word] = wdata;
          1: begin
            case_coef[slice][word] = wdata;
            case_coef_known[slice][word] = 1'b1;
          end
          2: begin
            case_weight[slice][word] = wdata;
            case_weight_known[slice][word] = 1'b1;
          end
          default: begin
            crossbar_bank[slice][word] = wdata;
            crossbar_known[slice][word] = 1'b1;
          end
        endcase
      end
    end

    path = {"tests/cases/", case_name, "/jobs.hex"};
    if (!file_exists(path)) begin
      fail({"missing case file ", path});
      finish_run();
    end
    $readmemh(path, beat_file);
    count = int'(beat_file[0]);
    job = -1;
    beat = 0;
    for (int index = 1; index <= count; index++) begin
      if (beat_file[index][128]) begin
        job++;
        beat = 0;
        job_id[job] = beat_file[index][47:32];
        job_rounds[job] = beat_file[index][31:0];
      end else if (job >= 0 && beat >= 1 && beat <= 3) begin
        for (int w = 0; w < 4; w++) begin
          if (4 * (beat - 1) + w < 11) begin
            job_words[job][4 * (beat - 1) + w] = beat_file[index][32*w +: 32];
          end
        end
      end
      beat++;
    end
    job_count = job + 1;

    path = {"tests/cases/", case_name, "/results.hex"};
    if (!file_exists(path)) begin
      fail({"missing case file ", path});
      finish_run();
    end
    $readmemh(path, beat_file);
    count = int'(beat_file[0]);
    job = -1;
    for (int index = 1; index <= count; index++) begin
      if (beat_file[index][128]) begin
        job++;
        beat = 0;
      end
      if (job >= 0 && beat < 4) begin
        job_result[job][beat] = beat_file[index][127:0];
      end
      beat++;
    end
    if (job + 1 != job_count) begin
      fail($sformatf("%s: %0d jobs but %0d results", case_name, job_count, job + 1));
    end
    for (int j = 0; j < job_count; j++) begin
      job_accepted[j] = job_result[j][0][19:16] == STATUS_DONE && job_result[j][0][15:0] == job_id[j];
      for (int f = 0; f < SUM_FIELDS; f++) begin
        job_sums[j][f] = '0;
      end
    end
  endtask

  // Coefficient, weight and bank tables, written where the slice does not
  // already hold the word. Bank 0's words go into this slice's own bank.
  task automatic load_shared_tables(input int slice);
    for (int word = 0; word < 512; word++) begin
      if (case_coef_known[slice][word] && (!held_coef_known[word] || held_coef[word] !== case_coef[slice][word])) begin
        table_write(int'(TABLE_COEF), word, case_coef[slice][word]);
        held_coef[word] = case_coef[slice][word];
        held_coef_known[word] = 1'b1;
      end
    end
    for (int word = 0; word < 256; word++) begin
      if (case_weight_known[slice][word] && (!held_weight_known[word] || held_weight[word] !== case_weight[slice][word])) begin
        table_write(int'(TABLE_WEIGHT), word, case_weight[slice][word]);
        held_weight[word] = case_weight[slice][word];
        held_weight_known[word] = 1'b1;
      end
    end
    for (int word = 0; word < 1024; word++) begin
      if (crossbar_known[0][word] && (!bank_known[0][word] || bank_words[0][word] !== crossbar_bank[0][word])) begin
        write_bank(0, word, crossbar_bank[0][word]);
      end
    end
  endtask

  task automatic load_state(input int slice);
    for (int word = 0; word < 256; word++) begin
      table_write(int'(TABLE_STATE), word, case_state[slice][word]);
    end
  endtask

  // Block words
  // Words 0 to 11 on consecutive cycles, then the control word, which
  // starts the block in the dsp_ pin register at the next edge.
  bit blocks_stop = 1'b0;

  task automatic send_block(input int job, input logic [31:0] round_index, input bit first, input bit last,
                            input logic [1:0] entry);
    @(negedge clk);
    for (int w = 0; w < 13 && !blocks_stop; w++) begin
      dsp_valid = 1'b1;
      if (w < 11) begin
        dsp_addr = 4'(w);
        dsp_data = job_words[job][w];
      end else if (w == 11) begin
        dsp_addr = WORD_ROUND;
        dsp_data = round_index;
      end else begin
        dsp_addr = WORD_CONTROL;
        dsp_data = {28'd0, entry, last, first};
      end
      next_cycle();
    end
    dsp_valid = 1'b0;
    dsp_addr = 4'(random_word());
    dsp_data = random_word();
  endtask

  // sts_busy from the second cycle after a control word until BUSY_TAIL_CYCLES
  // after the last block's sums
  int busy_from = -1;
  int busy_until = -1;

  always @(posedge clk) begin
    if (checking && busy_from >= 0 && cycle >= busy_from) begin
      if (cycle < busy_until && sts_busy !== 1'b1) begin
        fail($sformatf("sts_busy low %0d cycles before the expected end", busy_until - cycle));
      end else if (cycle >= busy_until && sts_busy !== 1'b0) begin
        fail("sts_busy high after the last sums");
      end
    end
  end

  // One slice's blocks of every accepted job, or of only_job alone, back to
  // back on the frame. A reset at reset_at cycles after the first control
  // word stops them.
  int run_start;
  int run_end;
  int frame_starts = 0;
  bit blocks_sent;
  bit accesses_done;

  task automatic run_slice(input int slice, input int only_job, input bit load, input int reset_at);
    int start_cycle;
    int blocks;
    int block;
    logic [31:0] round_index;
    bit error;
    logic [31:0] rdata;

    if (load) begin
      load_shared_tables(slice);
      load_state(slice);
      block = random_below(256);
      table_read_expect(int'(TABLE_STATE), block, case_state[slice][block]);
    end

    // block list
    blocks = 0;
    for (int job = 0; job < job_count; job++) begin
      if (job_accepted[job] && (only_job < 0 || job == only_job)) begin
        blocks = blocks + int'(job_rounds[job]);
        post_jobs.push_back(job);
        post_entries.push_back(2'(job));
      end
    end

    // sts_busy from the first control word to the last sums
    wait_cycles(random_below(3));
    @(negedge clk);
    start_cycle = cycle + 13;
    busy_from = start_cycle + 2;
    busy_until = start_cycle + FRAME_CYCLES * (blocks - 1) + SUMS_CYCLES + BUSY_TAIL_CYCLES + int'(fault("busy"));
    block = 0;
    blocks_stop = 1'b0;
    blocks_sent = 1'b0;
    accesses_done = 1'b0;
    fork
      begin
        for (int job = 0; job < job_count && !blocks_stop; job++) begin
          if (!job_accepted[job] || (only_job >= 0 && job != only_job)) begin
            continue;
          end
          round_index = job_result[job][0][127:96];
          for (int r = 0; r < int'(job_rounds[job]) && !blocks_stop; r++) begin
            while (cycle < start_cycle + FRAME_CYCLES * block - 13 && !blocks_stop) begin
              @(negedge clk);
            end
            send_block(job, round_index + 32'(r), r == 0, r == int'(job_rounds[job]) - 1, 2'(job));
            frame_starts++;
            block++;
          end
        end
        blocks_sent = 1'b1;
      end
      begin

        // An arm while the first block's words arrive, the Sobol unit still idle, is refused:
        // its read would hold back the block's first direction reads (interface, "Latency
        // monitor").
        wait_cycles(3 + random_below(4));
        table_access(1'b1, int'(TABLE_MONITOR), 0, arm_word(random_below(8), random_below(256), random_below(4)),
                     error, rdata);
        if (!error) begin
          fail("monitor armed while a block's words arrive");
        end

        // accesses while the blocks run
        wait_cycles(100 + random_below(200));
        table_refused(1'b1, int'(TABLE_STATE), random_below(256), "while a block runs");
        table_refused(1'b0, int'(TABLE_COEF), random_below(512), "while a block runs");
        table_refused(1'b1, int'(TABLE_WEIGHT), random_below(256), "while a block runs");
        table_access(1'b1, int'(TABLE_MONITOR), 0, arm_word(random_below(8), random_below(256), random_below(4)),
                     error, rdata);
        if (fault("refusal")) begin
          error = !error;
        end
        if (!error) begin
          fail("monitor armed while the Sobol unit runs");
        end
        read_bank(0, pick_known(0));
        accesses_done = 1'b1;
      end
    join_none

    // A reset stops the blocks once the accesses are done.
    if (reset_at > 0) begin
      while (cycle < start_cycle + reset_at || !accesses_done) begin
        @(negedge clk);
      end
      blocks_stop = 1'b1;
      dsp_valid = 1'b0;
      busy_from = -1;
      reset_pulse(RESET_OUTPUT_CYCLES + 1 + random_below(6));
      dsp_valid = 1'b0;
      post_jobs.delete();
      post_entries.delete();
      post_field = 0;
      while (!blocks_sent) begin
        @(negedge clk);
      end
      blocks_stop = 1'b0;
      wait_cycles(random_below(3));
      return;
    end
    while (!(blocks_sent && accesses_done)) begin
      @(negedge clk);
    end

    // sums, then sts_busy low
    while (cycle < busy_until + 4) begin
      @(negedge clk);
    end
    busy_from = -1;
    if (last_sum_cycle != busy_until - BUSY_TAIL_CYCLES) begin
      fail($sformatf("slice %0d: last sum word %0d cycles after the last control word, expected %0d", slice,
                     last_sum_cycle - (busy_until - BUSY_TAIL_CYCLES - SUMS_CYCLES), SUMS_CYCLES));
    end
    if (post_jobs.size() != 0) begin
      fail($sformatf("slice %0d: sums of %0d jobs never came", slice, post_jobs.size()));
      post_jobs.delete();
      post_entries.delete();
    end
  endtask

  // Results
  // The sums over the eight slices against the case's results.
  task automatic check_results(input string case_name);
    logic [63:0] expected [SUM_FIELDS];
    logic [63:0] actual;
    int checked;
    checked = 0;
    for (int job = 0; job < job_count; job++) begin
      if (!job_accepted[job]) begin
        continue;
      end
      expected[0] = job_result[job][1][63:0];
      expected[1] = job_result[job][1][127:64];
      expected[2] = job_result[job][2][63:0];
      expected[3] = job_result[job][2][127:64];
      expected[4] = job_result[job][3][63:0];
      expected[5] = {32'd0, job_result[job][0][63:32]};
      expected[6] = {32'd0, job_result[job][0][95:64]};
      if (fault("results")) begin
        expected[0] = expected[0] ^ 64'd1;
      end
      for (int f = 0; f < SUM_FIELDS; f++) begin
        actual = job_sums[job][f];
        if (f >= 5) begin
          actual = {32'd0, actual[31:0]};
        end
        if (actual !== expected[f]) begin
          fail($sformatf("%s job 0x%04h field %0d: 0x%016h, expected 0x%016h", case_name, job_id[job], f, actual,
                         expected[f]));
        end
        checked++;
      end
    end
    $display("%s: %0d sums of %0d jobs checked against the reference model, %0d reads through the own bank",
             case_name, checked, job_count, routed_reads);
  endtask

  // A case: the common tables once, then each slice's blocks in turn. Slices
  // in resets get a reset at that many cycles into their blocks, and run
  // again. With isolated set, each job's blocks run alone and the slice goes
  // idle between jobs, so a one-round job leaves a block with no neighbour.
  task automatic run_case(input string case_name, input int resets [CASE_SLICES], input bit isolated = 1'b0);
    bit first;
    logic [63:0] saved_sums [MAX_JOBS][SUM_FIELDS];
    if (NUM_SLICES != CASE_SLICES) begin
      fail($sformatf("the case files are for %0d slices", CASE_SLICES));
      return;
    end
    read_case(case_name);
    own_bank_routed = 1'b1;
    run_start = cycle;
    for (int slice = 0; slice < CASE_SLICES; slice++) begin
      if (resets[slice] > 0) begin
        saved_sums = job_sums;
        run_slice(slice, -1, 1'b1, resets[slice]);
        job_sums = saved_sums;
      end
      if (isolated) begin
        first = 1'b1;
        for (int job = 0; job < job_count; job++) begin
          if (job_accepted[job]) begin
            run_slice(slice, job, first, 0);
            first = 1'b0;
            wait_cycles(random_below(100));
          end
        end
      end else begin
        run_slice(slice, -1, 1'b1, 0);
      end
    end
    run_end = last_sum_cycle;
    own_bank_routed = 1'b0;
    if (routed_reads == 0) begin
      fail("no crossbar read went through the slice's own bank port");
    end
    check_results(case_name);
  endtask

  // first reset, with requests on the bank port throughout
  task automatic initial_reset();
    port_any_word = 1'b1;
    port_chance = 12;
    tbl_valid = 1'b1;
    dsp_valid = 1'b1;
    dsp_addr = WORD_CONTROL;
    wait_cycles(12);
    @(negedge clk);
    tbl_valid = 1'b0;
    dsp_valid = 1'b0;
    rst = 1'b0;
    wait_cycles(4);
    checking = 1'b1;
    port_chance = 0;
    port_any_word = 1'b0;
    wait_cycles(4);
  endtask

  // Table port rules: refusals and read-back of every table while idle
  task automatic table_checks();
    int word;
    logic [31:0] wdata;
    table_refused(1'b1, int'(TABLE_STATE), 256 + random_below(768), "past the table");
    table_refused(1'b0, int'(TABLE_COEF), 512 + random_below(512), "past the table");
    table_refused(1'b1, int'(TABLE_WEIGHT), 256 + random_below(768), "past the table");
    if (BANKS_PER_SLICE == 1) begin
      table_refused(1'b1, int'(TABLE_BANK1), random_below(1024), "of a second bank");
      table_refused(1'b0, int'(TABLE_BANK1), random_below(1024), "of a second bank");
    end
    table_refused(1'b0, 6, random_below(1024), "of table 6");
    table_refused(1'b1, 7, random_below(1024), "of table 7");
    for (int table_code = 0; table_code < 3; table_code++) begin
      for (int access = 0; access < 12; access++) begin
        word = random_below(table_code == 1 ? 512 : 256);
        wdata = random_word();
        table_write(table_code, word, wdata);
        table_read_expect(table_code, word, wdata);
      end
    end
  endtask

  // Bank port, monitor and reset rules
  task automatic part_ports();
    for (int bank = 0; bank < BANKS_PER_SLICE; bank++) begin
      for (int word = 0; word < 48; word++) begin
        write_bank(bank, random_below(1024), random_word());
      end
      port_chance = 6;
      bank_traffic(bank, 120);
      port_chance = 14;
      bank_traffic(bank, 30);
      held_access(bank);
      port_chance = 0;
      bank_traffic(bank, 30);
    end
    table_checks();
    monitor_checks(3);

    // resets in mid-traffic, at least four cycles long
    port_chance = 10;
    for (int pass = 0; pass < 4; pass++) begin
      wait_cycles(20 + random_below(20));
      reset_pulse(RESET_OUTPUT_CYCLES + 1 + random_below(8));
    end
    wait_cycles(20);
    port_chance = 0;
    wait_cycles(8);
    for (int bank = 0; bank < BANKS_PER_SLICE; bank++) begin
      bank_traffic(bank, 20);
    end
    monitor_checks(1);
    wait_cycles(8);

    $display("ports: %0d bank answers checked, %0d requests dropped by resets, %0d table words on bks_data",
             answers_checked, requests_dropped, table_words_seen);
    if (answers_checked < 1000 || requests_dropped == 0 || table_words_seen == 0) begin
      fail("too little traffic for the port rules");
    end
  endtask

  int no_resets [CASE_SLICES] = '{default: 0};

  initial begin
    int resets [CASE_SLICES];
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "ports";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    trace = $test$plusargs("trace");
    if (!$value$plusargs("fault=%s", fault_name)) begin
      fault_name = "";
    end
    random_state = 32'h2545F491 ^ 32'(seed);
    void'(random_word());
    table_read_open = 1'b0;
    table_read_bank = 0;
    for (int bank = 0; bank < BANKS_PER_SLICE; bank++) begin
      table_write_index[bank] = -1;
      data_changed[bank] = 1'b0;
      previous_data[bank] = '0;
      for (int index = 0; index < 1024; index++) begin
        bank_known[bank][index] = 1'b0;
      end
    end
    for (int word = 0; word < 512; word++) begin
      held_coef_known[word] = 1'b0;
    end
    for (int word = 0; word < 256; word++) begin
      held_weight_known[word] = 1'b0;
    end
    $display("test %s, seed %0d, clk %0.3f ns", test_name, seed, clk_period_ns);

    case (test_name)
      "ports": watchdog_cycles = 60000;
      "reset_core": watchdog_cycles = 240000;
      default: watchdog_cycles = 600000;
    endcase
    if (fault("watchdog")) begin
      watchdog_cycles = 100000;
    end
    initial_reset();

    case (test_name)
      "ports": part_ports();
      "workload": begin

        // In the engine one of the other slices reads this bank one cycle in
        // four at any time, which the activity for power should include.
        port_chance = 4;
        run_case("workload", no_resets);
        port_chance = 0;
        $display("workload: %0d blocks in %0d cycles", frame_starts, run_end - run_start);
        $display("FIGURE cycles %0d", run_end - run_start);
      end
      "reset_core": begin
        resets = no_resets;
        resets[1] = 200 + random_below(1000);
        resets[4] = FRAME_CYCLES + 2000 + random_below(1000);
        resets[6] = 2 * FRAME_CYCLES + SUMS_CYCLES - 4 + random_below(8);
        run_case("reset_core", resets);
      end
      "special": run_case("special", no_resets);
      "extremes": run_case("extremes", no_resets);
      "round_limit": run_case("round_limit", no_resets);
      "refused": run_case("refused", no_resets, 1'b1);
      default: fail({"no test named ", test_name});
    endcase
    wait_cycles(8);
    finish_run();
  end

endmodule
