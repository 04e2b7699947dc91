`timescale 1ns/1ps
// Self-checking top-level testbench of tarberon_mce
module tarberon_mce_tb;

  // register map
  localparam logic [17:0] ADDR_ID = 18'h00000;
  localparam logic [17:0] ADDR_STATUS = 18'h00004;
  localparam logic [17:0] ADDR_ROUND = 18'h00008;
  localparam logic [17:0] ADDR_LATARM = 18'h0000C;
  localparam logic [17:0] ADDR_LATRES = 18'h00100;
  localparam logic [17:0] ADDR_LATDAT = 18'h00140;
  localparam logic [17:0] ADDR_BROADCAST = 18'h10000;
  localparam logic [17:0] ADDR_SLICE = 18'h20000;
  localparam logic [31:0] ID_VALUE = 32'h4D434501;

  // table codes
  localparam int TABLE_STATE = 0;
  localparam int TABLE_COEF = 1;
  localparam int TABLE_WEIGHT = 2;
  localparam int TABLE_BANK = 3;

  localparam int FRAME = 4096;
  localparam int BANKS = 8;
  localparam int BANK_CYCLES = FRAME / BANKS;
  localparam int APB_TIMEOUT = 400;
  localparam int CORE_RESET_PS = 50000;
  localparam int APB_RESET_PS = 40000;

  // result port modes
  localparam int READY_ALWAYS = 0;
  localparam int READY_HOLD = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_COUNT = 3;
  localparam int READY_SPARSE = 4;

  // ordinary job parameters, FP32
  localparam logic [31:0] FP_X0 = 32'h40935D8E;
  localparam logic [31:0] FP_STRIKE = 32'h42C80000;
  localparam logic [31:0] FP_BARRIER = 32'h43020000;
  localparam logic [31:0] FP_V0 = 32'h3D23D70A;
  localparam logic [31:0] FP_KDT = 32'h3C400000;
  localparam logic [31:0] FP_THETA = 32'h3D23D70A;
  localparam logic [31:0] FP_XI = 32'h3F000000;
  localparam logic [31:0] FP_RHO = 32'hBF333333;
  localparam logic [31:0] FP_RDT = 32'h3923D70A;
  localparam logic [31:0] FP_HDT = 32'h3B800000;
  localparam logic [31:0] FP_RHOC = 32'h3F36D211;

  // design ports
  logic clk;
  logic rst_n;
  logic pclk;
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
  logic scan_en;
  logic test_mode;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  tarberon_mce dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .job_valid(job_valid),
    .job_first(job_first),
    .job_data(job_data),
    .job_ready(job_ready),
    .res_valid(res_valid),
    .res_first(res_first),
    .res_data(res_data),
    .res_ready(res_ready),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name;
  int seed;
  real clk_period_ns;
  int pclk_period_ps;
  int clk_high_ps;
  int clk_low_ps;
  int pclk_high_ps;
  int pclk_low_ps;
  bit clocks_running;
  int slices;
  int error_count;
  longint clk_cycle;
  logic [31:0] random_state;

  // random numbers
  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  // reporting
  function automatic string now_ns();
    return $sformatf("%0.3f ns (cycle %0d)", $realtime, clk_cycle);
  endfunction

  task automatic fail(input string message);
    error_count = error_count + 1;
    if (error_count <= 40) begin
      $display("ERROR at %s: %s", now_ns(), message);
    end
  endtask

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    end
    $finish;
  endtask

  task automatic fatal(input string message);
    error_count = error_count + 1;
    $display("ERROR at %s: %s", now_ns(), message);
    $display("BENCH FAIL: test %s stopped", test_name);
    $finish;
    wait (1'b0);
  endtask

  // clocks
  initial begin
    clk = 1'b0;
    wait (clocks_running);
    forever begin
      #(clk_low_ps / 1000.0);
      clk = 1'b1;
      #(clk_high_ps / 1000.0);
      clk = 1'b0;
    end
  end

  // pclk runs at 10 ns, asynchronous to clk, from a phase that the seed gives. A part that
  // times an access to a core cycle sets pclk_align_ns: the next rising edge of pclk then
  // comes at that time, after one longer low phase, and pclk runs on from there. A pclk
  // period of 0 (+pclk_ps=0, or one sweep of reset_both) makes pclk follow clk.
  int pclk_phase_ps;
  realtime pclk_align_ns;
  initial begin
    pclk = 1'b0;
    pclk_align_ns = 0.0;
    wait (clocks_running);
    #(pclk_phase_ps / 1000.0);
    forever begin
      if (pclk_high_ps == 0) begin
        @(clk);
        pclk = clk;
      end else begin
        #(pclk_low_ps / 1000.0);
        if (pclk_align_ns > $realtime) begin
          #(pclk_align_ns - $realtime);
        end
        pclk_align_ns = 0.0;
        pclk = 1'b1;
        #(pclk_high_ps / 1000.0);
        pclk = 1'b0;
      end
    end
  end

  task automatic set_pclk_period(input int period_ps);
    pclk_high_ps = period_ps / 2;
    pclk_low_ps = period_ps - pclk_high_ps;
  endtask

  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
  end

  // cycles for which rst_n has been low
  int core_reset_cycles;
  always @(posedge clk) begin
    if (!rst_n) begin
      core_reset_cycles <= core_reset_cycles + 1;
    end else begin
      core_reset_cycles <= 0;
    end
  end

  // Rising edges of clk strictly after rst_n fell. A fall at the very time of an edge leaves
  // that edge out, since the simulator may order the two either way.
  realtime reset_fall_ns;
  int reset_edges;
  always @(posedge clk) begin
    if (!rst_n && $realtime > reset_fall_ns) begin
      reset_edges <= reset_edges + 1;
    end else if (rst_n) begin
      reset_edges <= 0;
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Watchdog in simulated time, restarted by every part of a run. A pclk
  // slower than clk stretches the table loads over APB, so the time scales
  // with the ratio of the periods.
  localparam real PART_TIME_NS = 400000.0;
  real part_time_ns = PART_TIME_NS;
  real watchdog_deadline_ns;
  string part_name;
  initial begin
    watchdog_deadline_ns = 0.0;
    part_name = "setup";
    wait (clocks_running);
    forever begin
      #1000;
      if (watchdog_deadline_ns > 0.0 && $realtime > watchdog_deadline_ns) begin
        fatal($sformatf("watchdog: part %s did not end (%0d descriptor beats queued, %0d result beats expected, %0d received)",
                        part_name, job_queue.size(), expect_queue.size(), beats_received));
      end
    end
  end

  // shadow of every table, by slice field, table and word
  logic [31:0] shadow [0:7][0:3][0:1023];
  bit written [0:7][0:3][0:1023];
  logic [31:0] shadow_round;

  function automatic logic [17:0] table_address(input int slice, input int table_code, input int word);
    return ADDR_SLICE | (18'(slice) << 14) | (18'(table_code) << 12) | (18'(word) << 2);
  endfunction

  function automatic int table_words(input int table_code);
    return (table_code == TABLE_COEF) ? 512 : ((table_code == TABLE_BANK) ? 1024 : 256);
  endfunction

  function automatic int slice_fields(input int table_code);
    return (table_code == TABLE_BANK) ? BANKS : slices;
  endfunction

  // APB master
  // Inputs are driven and outputs sampled at falling edges. The outputs are taken to come from
  // registers, as the port budgets imply, so an output seen there is the one of the next rising edge.
  bit apb_abort;
  longint apb_setup_cycle;
  realtime apb_setup_ns;
  longint apb_done_cycle;

  // The setup phase is driven at once when pclk is low, so that an access can start in the
  // first pclk cycle after a reset.
  task automatic apb_access(input bit write, input logic [17:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit aborted);
    int waits;
    rdata = 32'd0;
    error = 1'b0;
    aborted = 1'b0;
    if (pclk) begin
      @(negedge pclk);
    end
    if (apb_abort) begin
      aborted = 1'b1;
      return;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : random_word();
    @(posedge pclk);
    apb_setup_cycle = clk_cycle;
    apb_setup_ns = $realtime;
    @(negedge pclk);
    if (apb_abort) begin
      aborted = 1'b1;
      return;
    end
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      if (apb_pready) begin
        break;
      end
      @(negedge pclk);
      if (apb_abort) begin
        aborted = 1'b1;
        return;
      end
      waits = waits + 1;
      if (waits > APB_TIMEOUT) begin
        fatal($sformatf("APB %s of 0x%05h hangs: no pready in %0d pclk cycles",
                        write ? "write" : "read", address, APB_TIMEOUT));
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_done_cycle = clk_cycle;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [17:0] address, input logic [31:0] wdata, output bit error);
    logic [31:0] rdata;
    bit aborted;
    apb_access(1'b1, address, wdata, rdata, error, aborted);
  endtask

  task automatic apb_read(input logic [17:0] address, output logic [31:0] rdata, output bit error);
    bit aborted;
    apb_access(1'b0, address, 32'd0, rdata, error, aborted);
  endtask

  task automatic write_expect(input logic [17:0] address, input logic [31:0] wdata, input bit expect_error,
                              input string what);
    bit error;
    apb_write(address, wdata, error);
    if (error !== expect_error) begin
      fail($sformatf("%s: write 0x%08h to 0x%05h, expected pslverr %0d, got %0d", what, wdata, address,
                     expect_error, error));
    end
  endtask

  task automatic read_expect(input logic [17:0] address, input logic [31:0] expected, input bit expect_error,
                             input string what);
    logic [31:0] rdata;
    bit error;
    apb_read(address, rdata, error);
    if (error !== expect_error) begin
      fail($sformatf("%s: read of 0x%05h, expected pslverr %0d, got %0d", what, address, expect_error, error));
    end else if (!expect_error && rdata !== expected) begin
      fail($sformatf("%s: read of 0x%05h, expected 0x%08h, got 0x%08h", what, address, expected, rdata));
    end
  endtask

  task automatic read_unmapped(input logic [17:0] address);
    logic [31:0] rdata;
    bit error;
    apb_read(address, rdata, error);
    if (error !== 1'b1 || rdata !== 32'd0) begin
      fail($sformatf("read of unmapped 0x%05h gives 0x%08h with pslverr %0d", address, rdata, error));
    end
  endtask

  // table writes that keep the shadow
  task automatic write_table_entry(input logic [17:0] address, input logic [31:0] wdata, output bit error);
    int table_code;
    int word;
    apb_write(address, wdata, error);
    if (error) begin
      return;
    end
    table_code = int'(address[13:12]);
    word = int'(address[11:2]);
    if (address == ADDR_ROUND) begin
      shadow_round = wdata;
    end else if (address[17:16] == 2'b01) begin
      for (int slice = 0; slice < slices; slice++) begin
        shadow[slice][table_code][word] = wdata;
        written[slice][table_code][word] = 1'b1;
      end
    end else if (address[17] == 1'b1) begin
      shadow[int'(address[16:14])][table_code][word] = wdata;
      written[int'(address[16:14])][table_code][word] = 1'b1;
    end
  endtask

  task automatic clear_shadow();
    for (int slice = 0; slice < 8; slice++) begin
      for (int table_code = 0; table_code < 4; table_code++) begin
        for (int word = 0; word < 1024; word++) begin
          shadow[slice][table_code][word] = 32'd0;
          written[slice][table_code][word] = 1'b0;
        end
      end
    end
    shadow_round = 32'd0;
  endtask

  // a random word of a table that has been written
  task automatic pick_written(input int slice, input int table_code, output int word);
    int tries;
    word = random_below(1024);
    tries = 0;
    while (!written[slice][table_code][word]) begin
      word = (word + 1) % 1024;
      tries = tries + 1;
      if (tries > 1024) begin
        fatal($sformatf("no written word in slice %0d table %0d", slice, table_code));
      end
    end
  endtask

  // descriptor port
  // With job_gap_max above zero the sender idles up to that many cycles before every beat,
  // with junk on job_first and job_data. It has its own random numbers, so that the other
  // parts of a run see the same sequence with or without pauses.
  logic [128:0] job_queue [$];
  bit job_pause;
  int job_beats_accepted;
  longint job_accept_cycle;
  int job_stall;
  int job_stall_max;
  int job_gap_max;
  int job_gap;
  int job_beat_in_descriptor;
  int job_ready_low_run;
  int descriptors_sent;
  int last_beat_pauses;
  bit job_gap_seen;
  longint descriptor_last_cycle [$];
  logic [31:0] gap_state;

  function automatic logic [31:0] gap_word();
    gap_state = gap_state ^ (gap_state << 13);
    gap_state = gap_state ^ (gap_state >> 17);
    gap_state = gap_state ^ (gap_state << 5);
    return gap_state;
  endfunction

  initial begin
    job_valid = 1'b0;
    job_first = 1'b0;
    job_data = 128'd0;
    job_pause = 1'b0;
    job_beats_accepted = 0;
    job_accept_cycle = 0;
    job_stall = 0;
    job_stall_max = 0;
    job_gap_max = 0;
    job_gap = 0;
    job_beat_in_descriptor = 0;
    job_ready_low_run = 0;
    descriptors_sent = 0;
    last_beat_pauses = 0;
    job_gap_seen = 1'b0;
    wait (clocks_running);
    gap_state = 32'h7F4A7C15 ^ 32'(seed);
    forever begin
      @(negedge clk);
      if (!job_pause && job_queue.size() > 0 && job_gap == 0) begin
        job_valid = 1'b1;
        job_first = job_queue[0][128];
        job_data = job_queue[0][127:0];
        if (job_ready) begin
          job_beat_in_descriptor = job_first ? 1 : job_beat_in_descriptor + 1;
          if (!job_first && job_beat_in_descriptor == 4) begin
            last_beat_pauses = last_beat_pauses + int'(job_gap_seen);
            descriptors_sent = descriptors_sent + 1;
            descriptor_last_cycle.push_back(clk_cycle + 1);
          end
          void'(job_queue.pop_front());
          job_gap_seen = 1'b0;
          job_beats_accepted = job_beats_accepted + 1;
          job_accept_cycle = clk_cycle + 1;
          job_stall = 0;
          if (job_gap_max > 0) begin
            job_gap = int'(gap_word() % 32'(job_gap_max + 1));
          end
        end else begin
          job_stall = job_stall + 1;
          if (job_stall > job_stall_max) begin
            job_stall_max = job_stall;
          end
        end
      end else begin
        job_valid = 1'b0;
        job_stall = 0;
        if (job_gap > 0) begin
          job_gap = job_gap - 1;
          job_gap_seen = 1'b1;
        end
        if (job_gap_max > 0) begin
          job_first = 1'(gap_word());
          job_data = {gap_word(), gap_word(), gap_word(), gap_word()};
        end
      end

      // Before a descriptor's last beat, ready is high every other cycle at least, whether
      // the sender pauses or waits.
      if (job_gap_max > 0 && rst_n && job_beat_in_descriptor == 3 && !job_ready) begin
        job_ready_low_run = job_ready_low_run + 1;
        if (job_ready_low_run == 2) begin
          fail("job_ready low for two cycles running before a descriptor's last beat");
        end
      end else begin
        job_ready_low_run = 0;
      end
      if (!rst_n) begin
        job_beat_in_descriptor = 0;
      end
    end
  end

  function automatic logic [128:0] header_beat(input logic [15:0] id, input logic [31:0] rounds);
    return {1'b1, 64'd0, 16'd0, id, rounds};
  endfunction

  task automatic push_ordinary_job(input logic [15:0] id, input logic [31:0] rounds);
    job_queue.push_back(header_beat(id, rounds));
    job_queue.push_back({1'b0, FP_THETA, FP_KDT, FP_X0, FP_V0});
    job_queue.push_back({1'b0, FP_RHO, FP_HDT, FP_RDT, FP_XI});
    job_queue.push_back({1'b0, 32'd0, FP_BARRIER, FP_STRIKE, FP_RHOC});
  endtask

  // result port
  logic [128:0] expect_queue [$];
  longint result_first_cycle [$];
  int res_mode;
  int res_budget;
  bit res_level;
  int res_stretch;
  bit results_checked;
  bit outputs_checked;
  bit result_cut_allowed;
  int beats_received;
  int results_received;
  int beat_in_result;
  longint result_last_cycle [$];
  bit beat_timing;
  longint beat_cycles [$];
  bit held_valid;
  logic held_first;
  logic [127:0] held_data;

  function automatic logic [128:0] refusal_beat(input logic [15:0] id, input logic [3:0] status,
                                                input logic [31:0] round);
    return {1'b1, round, 32'd0, 32'd0, 12'd0, status, id};
  endfunction

  task automatic expect_refusal(input logic [15:0] id, input logic [3:0] status, input logic [31:0] round);
    expect_queue.push_back(refusal_beat(id, status, round));
    repeat (3) expect_queue.push_back(129'd0);
  endtask

  task automatic take_result_beat(input logic first, input logic [127:0] data, input longint cycle);
    logic [128:0] expected;
    if (first) begin
      if (beats_received > 0 && beat_in_result != 3 && !result_cut_allowed) begin
        fail($sformatf("result %0d has %0d beats", results_received - 1, beat_in_result + 1));
      end
      result_cut_allowed = 1'b0;
      beat_in_result = 0;
      results_received = results_received + 1;
      result_first_cycle.push_back(cycle);
    end else begin
      beat_in_result = beat_in_result + 1;
      if (beat_in_result > 3) begin
        fail($sformatf("result %0d has more than four beats", results_received - 1));
      end
      if (beat_in_result == 3) begin
        result_last_cycle.push_back(cycle);
      end
    end
    beats_received = beats_received + 1;
    if (beat_timing) begin
      beat_cycles.push_back(cycle);
    end
    if (!results_checked) begin
      return;
    end
    if (expect_queue.size() == 0) begin
      fail($sformatf("unexpected result beat (first %0d, data %032h)", first, data));
      return;
    end
    expected = expect_queue.pop_front();
    if ({first, data} !== expected) begin
      fail($sformatf("result %0d beat %0d: expected first %0d data %032h, got first %0d data %032h",
                     results_received - 1, beat_in_result, expected[128], expected[127:0], first, data));
    end
  endtask

  initial begin
    res_ready = 1'b0;
    res_mode = READY_ALWAYS;
    res_budget = 0;
    res_level = 1'b0;
    res_stretch = 0;
    results_checked = 1'b1;
    outputs_checked = 1'b0;
    result_cut_allowed = 1'b0;
    beats_received = 0;
    results_received = 0;
    beat_in_result = 0;
    beat_timing = 1'b0;
    held_valid = 1'b0;
    wait (clocks_running);
    forever begin
      @(negedge clk);
      case (res_mode)
        READY_ALWAYS: res_ready = 1'b1;
        READY_HOLD: res_ready = 1'b0;
        READY_COUNT: res_ready = (res_budget > 0);
        READY_SPARSE: begin
          if (res_stretch == 0) begin
            res_level = !res_level;
            res_stretch = res_level ? 1 + random_below(2) : 2 + random_below(12);
          end
          res_stretch = res_stretch - 1;
          res_ready = res_level;
        end
        default: begin
          if (res_stretch == 0) begin
            res_level = !res_level;
            res_stretch = 1 + random_below(res_level ? 12 : 160);
          end
          res_stretch = res_stretch - 1;
          res_ready = res_level;
        end
      endcase
      if (outputs_checked) begin
        if (core_reset_cycles >= 6 && res_valid) begin
          fail("res_valid high while the core is in reset");
        end
        if (reset_edges >= 3 && job_ready) begin
          fail($sformatf("job_ready high at rising edge %0d after rst_n fell", reset_edges));
        end
        if (held_valid && rst_n && (!res_valid || res_first !== held_first || res_data !== held_data)) begin
          fail("result beat changed while res_ready was low");
        end
        held_valid = res_valid && !res_ready;
        held_first = res_first;
        held_data = res_data;
        if (res_valid && res_ready) begin
          take_result_beat(res_first, res_data, clk_cycle + 1);
          if (res_mode == READY_COUNT) begin
            res_budget = res_budget - 1;
          end
        end
      end
    end
  end

  // Rising edges of pclk for which presetn has been low. From the third, the APB domain is in
  // reset and apb_pready must stay low.
  int apb_reset_edges;
  always @(posedge pclk) begin
    if (!presetn) begin
      apb_reset_edges <= apb_reset_edges + 1;
    end else begin
      apb_reset_edges <= 0;
    end
  end

  always @(negedge pclk) begin
    if (outputs_checked && apb_reset_edges >= 3 && apb_pready !== 1'b0) begin
      fail($sformatf("apb_pready high at pclk edge %0d after presetn fell", apb_reset_edges));
    end
  end

  task automatic wait_results(input int timeout_cycles, input string what);
    longint limit;
    limit = clk_cycle + longint'(timeout_cycles);
    while (expect_queue.size() > 0) begin
      @(posedge clk);
      if (clk_cycle > limit) begin
        fail($sformatf("%s: %0d result beats still missing after %0d cycles", what, expect_queue.size(),
                       timeout_cycles));
        expect_queue.delete();
      end
    end
  endtask

  // first cycle after the given one in which job_ready is high again, taken as the frame boundary
  // at which the last descriptor started
  task automatic wait_job_start(input longint after, output longint start);
    longint limit;
    int low_cycles;
    limit = after + 2 * FRAME;
    low_cycles = 0;
    do begin
      @(negedge clk);
      low_cycles = job_ready ? 0 : 1;
    end while (clk_cycle < after + 4 && low_cycles == 0);
    while (low_cycles > 0 && !job_ready) begin
      @(negedge clk);
      if (clk_cycle > limit) begin
        fatal("descriptor not started within two frames");
      end
    end
    start = clk_cycle;
  endtask

  // case files
  // A case of the four-slice build has the name of its eight-slice case with _4 added.
  function automatic string build_case(input string name);
    return (slices == 4) ? {name, "_4"} : name;
  endfunction

  logic [63:0] table_file [0:8191];
  logic [131:0] beat_file [0:1023];
  logic [128:0] case_jobs [$];
  logic [128:0] case_results [$];

  function automatic bit file_exists(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      return 1'b0;
    end
    $fclose(descriptor);
    return 1'b1;
  endfunction

  task automatic read_beats(input string case_name, input bit results);
    string path;
    int count;
    path = {"tests/cases/", case_name, results ? "/results.hex" : "/jobs.hex"};
    if (!file_exists(path)) begin
      fatal({"missing case file ", path});
    end
    $readmemh(path, beat_file);
    count = int'(beat_file[0]);
    if (count < 1 || count > 1023) begin
      fatal($sformatf("%s: bad entry count %0d", path, count));
    end
    if (results) begin
      case_results.delete();
    end else begin
      case_jobs.delete();
    end
    for (int index = 1; index <= count; index++) begin
      if (results) begin
        case_results.push_back(beat_file[index][128:0]);
      end else begin
        case_jobs.push_back(beat_file[index][128:0]);
      end
    end
  endtask

  task automatic read_case(input string case_name);
    read_beats(case_name, 1'b0);
    read_beats(case_name, 1'b1);
  endtask

  function automatic int case_job_count();
    int count;
    count = 0;
    foreach (case_jobs[index]) begin
      if (case_jobs[index][128]) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  function automatic int case_result_count();
    int count;
    count = 0;
    foreach (case_results[index]) begin
      if (case_results[index][128]) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  // beats of the given job, from its header to the next header
  function automatic int job_header_index(input int job);
    int count;
    count = -1;
    foreach (case_jobs[index]) begin
      if (case_jobs[index][128]) begin
        count = count + 1;
        if (count == job) begin
          return index;
        end
      end
    end
    return -1;
  endfunction

  task automatic push_case_job(input int job);
    int index;
    index = job_header_index(job);
    if (index < 0) begin
      fatal($sformatf("case has no job %0d", job));
    end
    job_queue.push_back(case_jobs[index]);
    index = index + 1;
    while (index < case_jobs.size() && !case_jobs[index][128]) begin
      job_queue.push_back(case_jobs[index]);
      index = index + 1;
    end
  endtask

  function automatic logic [31:0] case_job_rounds(input int job);
    return case_jobs[job_header_index(job)][31:0];
  endfunction

  task automatic expect_case_result(input int result, input int beats);
    int count;
    int index;
    count = -1;
    index = 0;
    while (index < case_results.size()) begin
      if (case_results[index][128]) begin
        count = count + 1;
      end
      if (count == result) begin
        break;
      end
      index = index + 1;
    end
    if (index >= case_results.size()) begin
      fatal($sformatf("case has no result %0d", result));
    end
    for (int beat = 0; beat < beats; beat++) begin
      expect_queue.push_back(case_results[index + beat]);
    end
  endtask

  // table loads
  // With only_changes set, words that the tables already hold are skipped. The state table and
  // ROUND are written every time, because the Sobol unit rewrites the state at every block.
  task automatic load_tables(input string case_name, input bit only_changes);
    string path;
    int count;
    int writes;
    logic [17:0] address;
    logic [31:0] wdata;
    bit error;
    bit held;
    path = {"tests/cases/", case_name, "/tables.hex"};
    if (!file_exists(path)) begin
      path = {"tests/cases/", build_case("tables"), "/tables.hex"};
    end
    if (!file_exists(path)) begin
      fatal({"missing case file ", path});
    end
    $readmemh(path, table_file);
    count = int'(table_file[0]);
    if (count < 1 || count > 8191) begin
      fatal($sformatf("%s: bad entry count %0d", path, count));
    end
    writes = 0;
    for (int index = 1; index <= count; index++) begin
      address = table_file[index][49:32];
      wdata = table_file[index][31:0];
      held = 1'b0;
      if (only_changes && address[17:16] == 2'b01) begin
        held = 1'b1;
        for (int slice = 0; slice < slices; slice++) begin
          held = held && written[slice][int'(address[13:12])][int'(address[11:2])] &&
                 shadow[slice][int'(address[13:12])][int'(address[11:2])] == wdata;
        end
      end else if (only_changes && address[17] && address[13:12] != 2'(TABLE_STATE)) begin
        held = written[int'(address[16:14])][int'(address[13:12])][int'(address[11:2])] &&
               shadow[int'(address[16:14])][int'(address[13:12])][int'(address[11:2])] == wdata;
      end
      if (held) begin
        continue;
      end
      write_table_entry(address, wdata, error);
      writes = writes + 1;
      if (error) begin
        fail($sformatf("table load: write 0x%08h to 0x%05h refused", wdata, address));
      end
    end
    $display("%s: %0d table words written from %s by %s", test_name, writes, path, now_ns());
  endtask

  // status register
  task automatic read_status(output logic [31:0] status);
    bit error;
    apb_read(ADDR_STATUS, status, error);
    if (error) begin
      fail("STATUS read answered with pslverr");
    end
  endtask

  task automatic check_status(input bit loaded, input bit busy, input string what);
    logic [31:0] status;
    read_status(status);
    if (status[7:0] !== {4'(slices), 1'b0, busy, loaded, 1'b0}) begin
      fail($sformatf("%s: STATUS 0x%08h, expected [7:0] = 0x%02h", what, status,
                     {4'(slices), 1'b0, busy, loaded, 1'b0}));
    end
  endtask

  task automatic wait_engine_idle(input int timeout_cycles);
    logic [31:0] status;
    longint limit;
    limit = clk_cycle + longint'(timeout_cycles);
    forever begin
      read_status(status);
      if (!status[2]) begin
        break;
      end
      if (clk_cycle > limit) begin
        fatal("engine still busy");
      end
      wait_cycles(200);
    end
  endtask

  task automatic wait_core_running();
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      read_status(status);
      if (!status[0]) begin
        break;
      end
      polls = polls + 1;
      if (polls > 100) begin
        fatal("STATUS shows the core in reset long after rst_n rose");
      end
    end
  endtask

  // sample read-back of every table of every slice
  task automatic check_table_samples(input int per_table, input bit with_state);
    int word;
    for (int table_code = with_state ? TABLE_STATE : TABLE_COEF; table_code <= TABLE_BANK; table_code++) begin
      for (int slice = 0; slice < slice_fields(table_code); slice++) begin
        for (int sample = 0; sample < per_table; sample++) begin
          pick_written(slice, table_code, word);
          read_expect(table_address(slice, table_code, word), shadow[slice][table_code][word], 1'b0,
                      $sformatf("read-back slice %0d table %0d word %0d", slice, table_code, word));
        end
      end
    end
  endtask

  // latency monitor
  // Slice field of a crossbar bank in the direction table's addresses: with four slices,
  // field f is bank 2(f mod 4) + f / 4.
  function automatic int bank_field(input int bank);
    int per_slice;
    per_slice = BANKS / slices;
    return (bank % per_slice) * slices + bank / per_slice;
  endfunction

  task automatic pick_bank_word(input int bank, output int row, output int word);
    int index;
    pick_written(bank_field(bank), TABLE_BANK, index);
    row = index / 4;
    word = index % 4;
  endtask

  function automatic logic [31:0] arm_word(input int slice, input int bank, input int row, input int word);
    return (32'(slice) << 16) | (32'(bank) << 11) | (32'(row) << 3) | 32'(word);
  endfunction

  task automatic read_monitor(input int slice, input int bank, input int row, input int word, output int count);
    logic [31:0] result;
    bit error;
    int polls;
    polls = 0;
    count = -1;
    forever begin
      apb_read(ADDR_LATRES + 18'(4 * slice), result, error);
      if (error) begin
        fail($sformatf("LATRES of slice %0d answered with pslverr", slice));
        return;
      end
      if (result[31]) begin
        break;
      end
      polls = polls + 1;
      if (polls > 50) begin
        fail($sformatf("monitor of slice %0d never done", slice));
        return;
      end
    end
    count = int'(result[7:0]);
    read_expect(ADDR_LATDAT + 18'(4 * slice), shadow[bank_field(bank)][TABLE_BANK][4 * row + word], 1'b0,
                $sformatf("LATDAT of slice %0d at bank %0d row %0d word %0d", slice, bank, row, word));
  endtask

  task automatic arm_monitor(input int slice, input int bank, input int row, input int word, output bit error);
    apb_write(ADDR_LATARM, arm_word(slice, bank, row, word), error);
  endtask

  // resets
  task automatic core_reset_pulse(input int length_ps);
    result_cut_allowed = 1'b1;
    reset_fall_ns = $realtime;
    rst_n = 1'b0;
    #(length_ps / 1000.0);
    rst_n = 1'b1;
  endtask

  // Start rst_n so that it rises 1 ps before a falling clk edge, where the descriptor driver
  // then presents its beat to the first rising edge after the reset.
  task automatic core_reset_aligned(input int length_ps);
    int period_ps;
    int offset_ps;
    period_ps = clk_high_ps + clk_low_ps;
    offset_ps = ((length_ps + period_ps - 1) / period_ps) * period_ps - length_ps - 1;
    @(negedge clk);
    #(offset_ps / 1000.0);
    core_reset_pulse(length_ps);
  endtask

  task automatic apb_reset_pulse(input int length_ps);
    presetn = 1'b0;
    apb_abort = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    #(length_ps / 1000.0);
    presetn = 1'b1;
    apb_abort = 1'b0;
  endtask

  task automatic initial_reset();
    rst_n = 1'b0;
    presetn = 1'b0;
    #100;
    @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_cycles(20);
    outputs_checked = 1'b1;
  endtask

  // table state of the run
  // tables_loaded: the common coefficient, weight and direction words are in place.
  // state_fresh: the state table and ROUND are as the last load wrote them, with no job since.
  bit tables_loaded;
  bit state_fresh;

  task automatic ensure_loaded();
    if (!tables_loaded) begin
      load_tables(build_case("tables"), 1'b0);
      tables_loaded = 1'b1;
      state_fresh = 1'b1;
    end
  endtask

  // a case's tables before its first job, the state table alone when the rest is in place
  task automatic ensure_fresh(input string case_name);
    if (!tables_loaded) begin
      load_tables(case_name, 1'b0);
      tables_loaded = 1'b1;
    end else if (!state_fresh || file_exists({"tests/cases/", case_name, "/tables.hex"})) begin
      load_tables(case_name, 1'b1);
    end
    state_fresh = 1'b1;
  endtask

  task automatic push_case_jobs();
    int jobs;
    jobs = case_job_count();
    for (int job = 0; job < jobs; job++) begin
      push_case_job(job);
    end
    for (int result = 0; result < case_result_count(); result++) begin
      expect_case_result(result, 4);
    end
    state_fresh = 1'b0;
  endtask

  // latency monitors: every slice at one row of every bank with the engine idle
  task automatic part_latency();
    int row;
    int word;
    int count;
    int latency_max;
    int latency_min;
    bit error;
    ensure_loaded();
    latency_max = 0;
    latency_min = 1000;
    for (int slice = 0; slice < slices; slice++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        pick_bank_word(bank, row, word);
        arm_monitor(slice, bank, row, word, error);
        if (error) begin
          fail($sformatf("arm of slice %0d at bank %0d refused with the engine idle", slice, bank));
          continue;
        end
        read_monitor(slice, bank, row, word, count);
        if (count < 0) begin
          continue;
        end
        if (count != 8) begin
          fail($sformatf("slice %0d reads bank %0d in %0d cycles, expected 8", slice, bank, count));
        end
        latency_max = (count > latency_max) ? count : latency_max;
        latency_min = (count < latency_min) ? count : latency_min;
      end
    end
    $display("FIGURE bank_latency_max_cycles %0d", latency_max);
    $display("FIGURE bank_latency_min_cycles %0d", latency_min);
  endtask

  // Core-cycle timing of APB accesses
  // clk_time_ns(c) is the time of the rising clk edge that starts cycle c. An access aimed at
  // a time has its setup phase taken by the pclk edge at that time: pclk's next rising edge
  // is moved there, which needs the aim at least two pclk periods ahead.
  realtime clk_edge_ns;
  longint clk_edge_cycle;
  always @(posedge clk) begin
    clk_edge_ns = $realtime;
    clk_edge_cycle = clk_cycle + 1;
  end

  function automatic realtime clk_time_ns(input longint cycle);
    return clk_edge_ns + real'(cycle - clk_edge_cycle) * real'(clk_high_ps + clk_low_ps) / 1000.0;
  endfunction

  task automatic apb_aimed(input bit write, input logic [17:0] address, input logic [31:0] wdata,
                           input realtime aim_ns, output logic [31:0] rdata, output bit error);
    bit aborted;
    if (pclk_high_ps == 0) begin
      fatal("an aimed access needs a free-running pclk");
    end
    while ($realtime < aim_ns - 2.5 * real'(pclk_high_ps + pclk_low_ps) / 1000.0) begin
      @(posedge clk);
    end
    if ($realtime > aim_ns - 1.2 * real'(pclk_high_ps + pclk_low_ps) / 1000.0) begin
      fatal($sformatf("access aimed at %0.3f ns is too late at %0.3f ns", aim_ns, $realtime));
    end
    pclk_align_ns = aim_ns;
    apb_access(write, address, wdata, rdata, error, aborted);
    if (apb_setup_ns < aim_ns - 0.001 || apb_setup_ns > aim_ns + 0.001) begin
      fatal($sformatf("access aimed at %0.3f ns took its setup phase at %0.3f ns", aim_ns, apb_setup_ns));
    end
  endtask

  // Monitor arms at block starts. The direction words v0 to v7 of dimensions 0 to 3 are
  // first rewritten with random values (the case's own load), so that a block that uses a
  // word left from another dimension gets other points. The case's one-round jobs start two
  // frames apart, so that every slice's Sobol unit is idle before each block. In job j
  // (from 1) every slice is armed with its setup phase 0.4 ns after the edge of cycle
  // MONITOR_FIRST + j - 1 of its own frame, one cycle later at each job: the arms reach each
  // slice from 17 or more cycles before the cycle in which it takes its control word to 5
  // or more after, past its first block word and its block start. An arm may
  // be taken or refused, once refused all later ones in the sweep must be too, a taken arm
  // must give the word and a count of 8 or more, and every job's result must be the
  // model's.
  localparam int MONITOR_FIRST = -9;


  task automatic part_monitor_start();
    string name;
    int jobs;
    int stagger;
    int row;
    int word;
    int bank;
    int count;
    int offset;
    int taken [8];
    int first_refused [8];
    longint start;
    longint boundary;
    logic [31:0] rdata;
    bit error;
    name = build_case("monitor_start");
    ensure_fresh(name);
    read_case(name);
    jobs = case_job_count();
    stagger = FRAME / slices;
    for (int slice = 0; slice < 8; slice++) begin
      taken[slice] = 0;
      first_refused[slice] = 1000;
    end
    for (int result = 0; result < jobs; result++) begin
      expect_case_result(result, 4);
    end
    state_fresh = 1'b0;

    // job 0 finds the frame boundary
    push_case_job(0);
    wait (job_queue.size() == 0);
    wait_job_start(job_accept_cycle, start);
    for (int job = 1; job < jobs; job++) begin
      boundary = start + longint'(2 * FRAME * job);
      while (clk_cycle < boundary - FRAME + 100) begin
        @(posedge clk);
      end
      push_case_job(job);
      offset = MONITOR_FIRST + job - 1;
      for (int slice = 0; slice < slices; slice++) begin
        bank = random_below(BANKS);
        pick_bank_word(bank, row, word);
        apb_aimed(1'b1, ADDR_LATARM, arm_word(slice, bank, row, word),
                  clk_time_ns(boundary + longint'(stagger * slice + offset)) + 0.4, rdata, error);
        if (!error) begin
          taken[slice] = taken[slice] + 1;
          if (first_refused[slice] < offset) begin
            fail($sformatf("slice %0d: arm at offset %0d taken after one at %0d was refused", slice, offset,
                           first_refused[slice]));
          end
          read_monitor(slice, bank, row, word, count);
          if (count >= 0 && count < 8) begin
            fail($sformatf("slice %0d: monitor counted %0d cycles", slice, count));
          end
        end else if (first_refused[slice] > offset) begin
          first_refused[slice] = offset;
        end
      end
      if (job == 1 && job_queue.size() != 0) begin
        fatal("monitor_start: descriptor not taken");
      end
    end
    for (int slice = 0; slice < slices; slice++) begin
      $display("monitor_start: slice %0d took %0d arms, refused from offset %0d", slice, taken[slice],
               first_refused[slice]);
      if (taken[slice] == 0 || first_refused[slice] == 1000) begin
        fail($sformatf("slice %0d: the arm sweep did not reach both sides of the block start", slice));
      end
    end
    wait_results(4 * FRAME, "monitor_start");
    wait_engine_idle(2 * FRAME);
  endtask

  // A ROUND read at the frame boundary where a descriptor waits. Job j (from 1) waits for
  // boundary j of the run; a ROUND read has its setup phase 0.4 ns after the edge of cycle
  // ROUND_READ_FIRST + j - 1 of job_ready's rise, one cycle later at each job, so that its
  // command reaches the core from 10 cycles before the boundary to 3 after it. Every job must start at its boundary, and the read
  // gives the round index of before or after that start.
  localparam int ROUND_READ_FIRST = -14;

  task automatic part_round_read();
    string name;
    int jobs;
    longint start;
    longint started;
    longint boundary;
    logic [31:0] rdata;
    bit error;
    name = build_case("round_read");
    ensure_fresh(name);
    read_case(name);
    jobs = case_job_count();
    for (int result = 0; result < jobs; result++) begin
      expect_case_result(result, 4);
    end
    state_fresh = 1'b0;
    push_case_job(0);
    wait (job_queue.size() == 0);
    wait_job_start(job_accept_cycle, start);
    for (int job = 1; job < jobs; job++) begin
      boundary = start + longint'(FRAME * job);
      push_case_job(job);
      wait (job_queue.size() == 0);
      fork
        apb_aimed(1'b0, ADDR_ROUND, 32'd0, clk_time_ns(boundary + longint'(ROUND_READ_FIRST + job - 1)) + 0.4,
                  rdata, error);
        wait_job_start(job_accept_cycle, started);
      join
      if (error || (rdata !== shadow_round + 32'(job) && rdata !== shadow_round + 32'(job + 1))) begin
        fail($sformatf("ROUND read before job %0d gives 0x%08h (pslverr %0d)", job, rdata, error));
      end
      if (started != boundary) begin
        fail($sformatf("job %0d with a ROUND read set up %0d cycles before its boundary started %0d cycles late",
                       job, -(ROUND_READ_FIRST + job - 1), started - boundary));
        start = started - longint'(FRAME * job);
      end
    end
    wait_results(4 * FRAME, "round_read");
    wait_engine_idle(2 * FRAME);
  endtask

  // Checks made while the first job of a case runs: a table write while it is pending,
  // monitors of idle slices armed beside running ones, then a busy slice's arm and table
  // accesses. Slice s is at cycle t - stagger*s of its frame at cycle t after slice 0's frame
  // boundary, and reads bank (t - stagger*s) / 512 there. An arm is sent only well inside
  // such a bank window, since the frame boundary is known from job_ready to a few cycles.
  int busy_word;
  int busy_coef;

  task automatic busy_checks(input int later_beats);
    int arms;
    int delayed;
    int window;
    int stagger;
    int offset;
    int runner;
    int idle;
    int bank;
    int row;
    int word;
    int count;
    longint start;
    bit error;

    wait (job_queue.size() <= later_beats);
    pick_written(1, TABLE_BANK, busy_word);
    write_expect(table_address(1, TABLE_BANK, busy_word), ~shadow[1][TABLE_BANK][busy_word], 1'b1,
                 "direction write while a job is pending");
    wait_job_start(job_accept_cycle, start);
    check_status(1'b1, 1'b1, "STATUS while a job runs");

    stagger = FRAME / slices;
    arms = 0;
    delayed = 0;
    offset = BANK_CYCLES + BANK_CYCLES / 4;
    while (offset < stagger * (slices - 1) - 400) begin
      runner = random_below(slices);
      while (stagger * runner + 64 > offset) begin
        runner = runner - 1;
      end
      idle = slices - 1 - random_below(2);
      if (stagger * idle < offset + 300) begin
        idle = slices - 1;
      end
      window = (offset - stagger * runner) % BANK_CYCLES;
      bank = (offset - stagger * runner) / BANK_CYCLES;
      while (clk_cycle < start + longint'(offset)) begin
        @(posedge clk);
      end
      if (window >= 32 && window < BANK_CYCLES - 96) begin
        pick_bank_word(bank, row, word);
        arm_monitor(idle, bank, row, word, error);
        if (error) begin
          fail($sformatf("arm of idle slice %0d refused at frame cycle %0d", idle, offset));
        end else begin
          read_monitor(idle, bank, row, word, count);
          arms = arms + 1;
          delayed = delayed + int'(count > 8);
          if (count >= 0 && count < 8) begin
            fail($sformatf("slice %0d read bank %0d beside slice %0d in %0d cycles", idle, bank, runner, count));
          end
        end
      end
      offset = int'(clk_cycle - start) + 16 + random_below(64);
    end
    $display("contention: %0d monitor reads beside running slices, %0d of them delayed", arms, delayed);

    pick_bank_word(3, row, word);
    arm_monitor(0, 3, row, word, error);
    if (!error) begin
      fail("arm of slice 0 accepted while its Sobol unit runs");
    end
    write_expect(table_address(1, TABLE_BANK, busy_word), ~shadow[1][TABLE_BANK][busy_word], 1'b1,
                 "direction write while a job runs");
    pick_written(0, TABLE_COEF, busy_coef);
    write_expect(ADDR_BROADCAST | (18'(TABLE_COEF) << 12) | (18'(busy_coef) << 2), ~shadow[0][TABLE_COEF][busy_coef],
                 1'b1, "broadcast write while a job runs");
    read_expect(table_address(2, TABLE_WEIGHT, 0), 32'd0, 1'b1, "table read while a job runs");
    write_expect(table_address(slices - 1, TABLE_STATE, 5), 32'h0BAD0BAD, 1'b1, "state write while a job runs");
    read_expect(ADDR_ID, ID_VALUE, 1'b0, "ID while a job runs");
  endtask

  // Queue sweep, made while the first job of a case runs
  // At every step the last slice's monitor reads the bank that slice N/2 - 1 reads, one cycle
  // later in the 16-cycle fetch slot than at the step before. Where it meets the first of the
  // slot's four Sobol requests at the arbiter, the monitor is granted first and the other
  // three wait, so the running slice's queue holds three reads. The job's result shows
  // whether they were read right.
  task automatic queue_sweep(input int later_beats);
    int stagger;
    int runner;
    int monitor;
    int offset;
    int bank;
    int row;
    int word;
    int steps;
    longint start;
    bit error;

    wait (job_queue.size() <= later_beats);
    wait_job_start(job_accept_cycle, start);
    stagger = FRAME / slices;
    runner = slices / 2 - 1;
    monitor = slices - 1;
    steps = 0;
    offset = stagger * runner + 64;
    while (offset < stagger * monitor - 128) begin
      while (clk_cycle < start + longint'(offset)) begin
        @(posedge clk);
      end
      bank = (offset - stagger * runner) / BANK_CYCLES;
      pick_bank_word(bank, row, word);
      arm_monitor(monitor, bank, row, word, error);
      if (error) begin
        fail($sformatf("arm of idle slice %0d refused at frame cycle %0d", monitor, offset));
      end else begin
        read_expect(ADDR_LATDAT + 18'(4 * monitor), shadow[bank][TABLE_BANK][4 * row + word], 1'b0,
                    $sformatf("LATDAT of slice %0d at bank %0d beside slice %0d", monitor, bank, runner));
        steps = steps + 1;
      end

      // next step a whole number of slots and one cycle later
      offset = offset + 1 + 16 * ((int'(clk_cycle - start) - offset + 15) / 16);
    end
    $display("queue sweep: %0d monitor reads beside slice %0d, one cycle apart in the fetch slot", steps, runner);
  endtask

  // after the jobs: nothing of the refused accesses landed, and the monitor arms again
  task automatic idle_checks();
    int row;
    int word;
    int count;
    bit error;
    check_status(1'b1, 1'b0, "STATUS after the jobs");
    read_expect(table_address(1, TABLE_BANK, busy_word), shadow[1][TABLE_BANK][busy_word], 1'b0,
                "direction word after the refused write");
    for (int slice = 0; slice < slices; slice++) begin
      read_expect(table_address(slice, TABLE_COEF, busy_coef), shadow[slice][TABLE_COEF][busy_coef], 1'b0,
                  "coefficient after the refused broadcast");
    end
    check_table_samples(1, 1'b0);
    pick_bank_word(3, row, word);
    arm_monitor(0, 3, row, word, error);
    if (error) begin
      fail("arm of slice 0 refused after the jobs");
    end
    read_monitor(0, 3, row, word, count);
    if (count != 8) begin
      fail($sformatf("slice 0 reads bank 3 in %0d cycles after the jobs", count));
    end
  endtask

  // Bank patterns
  // Row 8b + 7 of bank b holds words v28 to v31 of a dimension, which no job reads. Its four
  // words take a pattern with one zero bit, then the inverse, and every word is read back
  // through the table read and through a monitor. The bit moves with word and bank.
  task automatic check_bank_patterns();
    logic [31:0] pattern;
    int row;
    int index;
    int monitor;
    int count;
    bit error;
    for (int pass = 0; pass < 2; pass++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        row = 8 * bank + 7;
        for (int word = 0; word < 4; word++) begin
          pattern = ~(32'h1 << (8 * word + bank));
          write_table_entry(table_address(bank, TABLE_BANK, 4 * row + word), pass ? ~pattern : pattern, error);
          if (error) begin
            fail($sformatf("pattern write to bank %0d row %0d word %0d refused", bank, row, word));
          end
        end
        monitor = (bank + 1 + pass) % slices;
        for (int word = 0; word < 4; word++) begin
          index = 4 * row + word;
          read_expect(table_address(bank, TABLE_BANK, index), shadow[bank][TABLE_BANK][index], 1'b0,
                      $sformatf("pattern read-back bank %0d row %0d word %0d", bank, row, word));
          arm_monitor(monitor, bank, row, word, error);
          if (error) begin
            fail($sformatf("arm of slice %0d at bank %0d refused with the engine idle", monitor, bank));
            continue;
          end
          read_monitor(monitor, bank, row, word, count);
          if (count >= 0 && count != 8) begin
            fail($sformatf("slice %0d reads bank %0d in %0d cycles, expected 8", monitor, bank, count));
          end
        end
      end
    end
  endtask

  // tables: the common load, read-back of every table of every slice, ID, STATUS and
  // unmapped addresses
  task automatic part_tables();
    logic [31:0] value;
    int word;
    int other;
    bit error;

    if (!tables_loaded) begin
      read_expect(ADDR_ID, ID_VALUE, 1'b0, "ID");
      check_status(1'b0, 1'b0, "STATUS after reset");
      read_expect(ADDR_ROUND, 32'd0, 1'b0, "ROUND after reset");
    end
    ensure_loaded();
    read_expect(ADDR_ID, ID_VALUE, 1'b0, "ID");
    check_status(1'b1, 1'b0, "STATUS after the load");
    if (state_fresh) begin
      read_expect(ADDR_ROUND, shadow_round, 1'b0, "ROUND after the load");
    end
    check_table_samples(6, state_fresh);

    // slice select of a per-slice write
    for (int table_code = TABLE_COEF; table_code <= TABLE_BANK; table_code++) begin
      int slice;
      slice = random_below(slices);
      other = (slice + 1 + random_below(slices - 1)) % slices;
      pick_written(slice, table_code, word);
      value = shadow[slice][table_code][word];
      write_table_entry(table_address(slice, table_code, word), ~value, error);
      if (error) begin
        fail("per-slice table write refused");
      end
      read_expect(table_address(slice, table_code, word), ~value, 1'b0, "per-slice write read back");
      read_expect(table_address(other, table_code, word), shadow[other][table_code][word], 1'b0,
                  "other slice after a per-slice write");
      write_table_entry(table_address(slice, table_code, word), value, error);
      read_expect(table_address(slice, table_code, word), value, 1'b0, "restored word");
    end

    check_bank_patterns();

    // unmapped addresses
    read_unmapped(18'h00010);
    read_unmapped(ADDR_LATRES + 18'(4 * slices));
    read_unmapped(ADDR_LATDAT + 18'(4 * slices));
    read_unmapped(18'h08000);
    write_expect(18'h08000, 32'h12345678, 1'b1, "unmapped write");
    write_expect(18'h00014, 32'h12345678, 1'b1, "unmapped write");
    read_expect(ADDR_ID, ID_VALUE, 1'b0, "ID after unmapped accesses");
  endtask

  // contention: the first backpressure job alone, with the checks made while it runs
  task automatic part_contention();
    ensure_fresh("backpressure");
    read_case("backpressure");
    push_case_job(0);
    expect_case_result(0, 4);
    state_fresh = 1'b0;
    busy_checks(0);
    wait_results(6 * FRAME, "contention");
    wait_engine_idle(2 * FRAME);
    idle_checks();
  endtask

  // the jobs of a case against its results
  // With isolated set, every job runs alone and the engine must go idle after it. Two
  // one-round jobs in a row then leave a block with no neighbour in each path buffer.
  // With paused set, the sender idles up to three cycles before every beat.
  task automatic part_case(input string case_name, input bit sweep = 1'b0, input bit isolated = 1'b0,
                           input bit paused = 1'b0);
    int pauses;
    int descriptors;
    ensure_fresh(case_name);
    read_case(case_name);
    job_gap_max = paused ? 3 : 0;
    pauses = last_beat_pauses;
    descriptors = descriptors_sent;
    if (isolated) begin
      for (int job = 0; job < case_job_count(); job++) begin
        push_case_job(job);
        expect_case_result(job, 4);
        state_fresh = 1'b0;
        wait_results(4 * 3 * FRAME, $sformatf("%s job %0d alone", case_name, job));
        wait_engine_idle(2 * FRAME);
      end
    end else begin
      push_case_jobs();
      if (sweep) begin
        queue_sweep(4 * (case_job_count() - 1));
      end
      wait_results((case_job_count() + 3) * 3 * FRAME, case_name);
      wait_engine_idle(2 * FRAME);
    end
    if (paused) begin
      $display("%s: %0d of %0d descriptors paused before their last beat", case_name, last_beat_pauses - pauses,
               descriptors_sent - descriptors);
    end
    job_gap_max = 0;
  endtask

  // workload: back-to-back jobs and the step rate between whole jobs in steady state
  task automatic part_workload();
    int jobs;
    int first_result;
    longint steps;
    longint cycles;
    longint figure;

    first_result = result_first_cycle.size();
    part_case("workload", 1'b1);
    jobs = case_job_count();

    // Path steps retired per 1000 cycles: the steps of jobs 2 to last (4*N paths of 128 steps
    // per round) over the cycles from the first beat of job 1's result to the first beat of
    // the last job's result, both accepted with res_ready held high.
    if (result_first_cycle.size() == first_result + jobs && jobs >= 2) begin
      steps = 0;
      for (int job = 1; job < jobs; job++) begin
        steps = steps + longint'(case_job_rounds(job)) * 4 * slices * 128;
      end
      cycles = result_first_cycle[first_result + jobs - 1] - result_first_cycle[first_result];
      figure = (steps * 1000) / cycles;
      $display("workload: %0d path steps in %0d cycles", steps, cycles);
      $display("FIGURE path_steps_per_kcycle %0d", figure);
      if (figure < longint'(1000 * slices / 8)) begin
        fail($sformatf("step rate %0d per kcycle, expected %0d", figure, 1000 * slices / 8));
      end
    end else begin
      fail("workload: no step rate, results missing");
    end
  endtask

  // backpressure: res_ready low until a descriptor has waited for over a frame, then random.
  // The first job also carries the checks made while a job runs.
  task automatic part_backpressure();
    int first_beat;
    longint start;
    ensure_fresh("backpressure");
    read_case("backpressure");
    res_mode = READY_HOLD;
    job_stall_max = 0;
    first_beat = beats_received;
    push_case_jobs();
    busy_checks(job_queue.size() - 4);
    start = job_accept_cycle;
    while (clk_cycle < start + longint'(5 * FRAME)) begin
      @(posedge clk);
    end
    if (beats_received != first_beat) begin
      fail("result beats taken while res_ready was low");
    end
    $display("backpressure: a descriptor waited up to %0d cycles", job_stall_max);
    if (job_stall_max < FRAME) begin
      fail($sformatf("job_ready did not stay low while results were held (longest wait %0d cycles)",
                     job_stall_max));
    end
    res_mode = READY_RANDOM;
    wait_results(12 * FRAME, "backpressure");
    res_mode = READY_ALWAYS;
    wait_engine_idle(2 * FRAME);
    idle_checks();
  endtask

  // reset_core: rst_n alone for 50 ns in mid-descriptor, mid-result and mid-job, then in
  // mid-descriptor again. The jobs cut by the first reset run on whatever the tables hold
  // and are lost. Then the tables again and the case's jobs. The first reset comes after
  // slice 0 has started the back end of its first block, so that a stepper and a payoff
  // unit are cut in mid-block too, and STATUS must show the engine idle right after it.
  bit apb_resets_wanted;

  task automatic part_reset_core();
    logic [31:0] rdata;
    bit error;
    longint start;

    // a result held after two beats, a job in flight and half a descriptor
    write_table_entry(ADDR_ROUND, 32'h00000100, error);
    state_fresh = 1'b0;
    res_mode = READY_HOLD;
    push_ordinary_job(16'h0A20, 32'd0);
    push_ordinary_job(16'h0A21, 32'd2);
    expect_refusal(16'h0A20, 4'd1, 32'h00000100);
    repeat (2) void'(expect_queue.pop_back());
    wait (job_queue.size() == 0);
    wait_job_start(job_accept_cycle, start);
    job_queue.push_back(header_beat(16'h0A22, 32'd1));
    job_queue.push_back({1'b0, FP_THETA, FP_KDT, FP_X0, FP_V0});
    wait (job_queue.size() == 0);
    job_pause = 1'b1;
    wait (res_valid);
    res_budget = 2;
    res_mode = READY_COUNT;
    wait (res_budget == 0);
    while (clk_cycle < start + longint'(FRAME + FRAME / 8 + random_below(FRAME / 8))) begin
      @(posedge clk);
    end
    if (expect_queue.size() != 0) begin
      fail("first beats of the held result missing");
    end
    check_status(1'b1, 1'b1, "STATUS before the first core reset");

    // The rest of the cut descriptor and a new one are offered through the reset, so that the
    // first rising edge after it sees a beat. Only the new one counts, and it is refused.
    set_pclk_period(10000);
    job_queue.push_back({1'b0, FP_RHO, FP_HDT, FP_RDT, FP_XI});
    job_queue.push_back({1'b0, 32'd0, FP_BARRIER, FP_STRIKE, FP_RHOC});
    push_ordinary_job(16'h0A23, 32'd1);
    fork
      core_reset_aligned(CORE_RESET_PS);
      begin
        @(negedge rst_n);
        wait_cycles(8);
        job_pause = 1'b0;
        expect_refusal(16'h0A23, 4'd2, 32'd0);
        res_mode = READY_ALWAYS;
      end
      begin
        @(negedge rst_n);
        #3;
        read_expect(ADDR_ROUND, 32'd0, 1'b1, "ROUND read during the core reset");
        if (rst_n) begin
          fail("ROUND read during the core reset ended after the reset");
        end else begin
          @(posedge rst_n);
        end
        apb_read(ADDR_ROUND, rdata, error);
        if (!error && rdata !== 32'd0) begin
          fail($sformatf("ROUND read in the first pclk cycle after the core reset gives 0x%08h", rdata));
        end
      end
    join
    wait_results(2 * FRAME, "refusal after the first core reset");
    wait_core_running();
    check_status(1'b0, 1'b0, "STATUS after the first core reset");
    read_expect(ADDR_ROUND, 32'd0, 1'b0, "ROUND after the first core reset");

    // half a descriptor, then a header in the first cycle after the reset
    job_queue.push_back(header_beat(16'h0A24, 32'd1));
    job_queue.push_back({1'b0, FP_THETA, FP_KDT, FP_X0, FP_V0});
    wait (job_queue.size() == 0);
    job_pause = 1'b1;
    wait_cycles(5);
    push_ordinary_job(16'h0A25, 32'd3);
    fork
      core_reset_aligned(CORE_RESET_PS);
      begin
        @(negedge rst_n);
        wait_cycles(8);
        job_pause = 1'b0;
        expect_refusal(16'h0A25, 4'd2, 32'd0);
      end
      begin
        bit seen;
        seen = 1'b0;
        @(negedge rst_n);
        while (!rst_n && !seen) begin
          apb_read(ADDR_STATUS, rdata, error);
          seen = rdata[0] && !error;
        end
        if (!seen) begin
          fail("STATUS never showed the core in reset during a 50 ns reset");
        end
      end
    join
    wait_results(2 * FRAME, "refusal after the second core reset");
    wait_core_running();
    set_pclk_period(pclk_period_ps);

    // the tables again, then the case
    if (apb_resets_wanted) begin
      apb_resets_during_jobs();
    end else begin
      part_case("reset_core");
    end
  endtask

  // reset_apb: presetn alone for 40 ns in mid-read and mid-write while jobs run
  int apb_reset_hits;

  // The reset comes as the access phase starts or one pclk cycle later, and counts only when
  // the access is still waiting there.
  task automatic apb_reset_during(input bit write, input logic [17:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    int delay;
    delay = random_below(2);
    fork
      apb_access(write, address, wdata, rdata, error, aborted);
      begin
        wait (apb_psel && apb_penable);
        repeat (delay) @(negedge pclk);
        #0.001;
        if (apb_psel && apb_penable && !apb_pready) begin
          apb_reset_hits = apb_reset_hits + 1;
          apb_reset_pulse(APB_RESET_PS);
        end
      end
    join
  endtask

  task automatic apb_resets_during_jobs();
    int row [0:7];
    int word [0:7];
    int count;
    int index;
    int jobs;
    int slice;
    int next;
    bit error;
    logic [31:0] rdata;
    longint start;

    apb_reset_hits = 0;
    ensure_fresh("reset_core");

    // every monitor holds a known word, read back while the jobs run
    for (int monitor = 0; monitor < slices; monitor++) begin
      pick_bank_word(monitor, row[monitor], word[monitor]);
      arm_monitor(monitor, monitor, row[monitor], word[monitor], error);
      if (error) begin
        fail("arm refused with the engine idle");
      end
      read_monitor(monitor, monitor, row[monitor], word[monitor], count);
    end
    set_pclk_period(10000);

    read_case("reset_core");
    jobs = case_job_count();
    push_case_jobs();
    wait (job_queue.size() <= 4 * (jobs - 1));
    wait_job_start(job_accept_cycle, start);

    // mid-read of a monitor word, then another slice's word in the first cycle after
    for (int round = 0; round < 6; round++) begin
      slice = random_below(slices);
      next = (slice + 1) % slices;
      wait_cycles(100 + random_below(400));
      apb_reset_during(1'b0, ADDR_LATDAT + 18'(4 * slice), 32'd0);
      read_expect(ADDR_LATDAT + 18'(4 * next), shadow[next][TABLE_BANK][4 * row[next] + word[next]], 1'b0,
                  "LATDAT in the first pclk cycle after the APB reset");
      read_expect(ADDR_ID, ID_VALUE, 1'b0, "ID after the APB reset");
    end

    // mid-write of a table, refused in the core because the engine is busy
    index = 4 * row[3] + word[3];
    apb_reset_during(1'b1, table_address(3, TABLE_BANK, index), ~shadow[3][TABLE_BANK][index]);
    read_expect(ADDR_STATUS, {24'd0, 4'(slices), 4'b0110}, 1'b0, "STATUS in the first cycle after the APB reset");
    write_expect(table_address(3, TABLE_BANK, index), ~shadow[3][TABLE_BANK][index], 1'b1,
                 "table write while the jobs run");

    // mid-read of ROUND
    wait_cycles(300);
    apb_reset_during(1'b0, ADDR_ROUND, 32'd0);
    read_expect(ADDR_LATDAT, shadow[0][TABLE_BANK][4 * row[0] + word[0]], 1'b0, "LATDAT after the APB reset");
    wait_results((jobs + 4) * 3 * FRAME, "jobs across APB resets");
    wait_engine_idle(2 * FRAME);
    read_expect(table_address(3, TABLE_BANK, index), shadow[3][TABLE_BANK][index], 1'b0,
                "direction word after the refused write");

    // mid-write with the engine idle: the word is the old or the new one
    index = 4 * row[5] + word[5];
    apb_reset_during(1'b1, table_address(5, TABLE_BANK, index), 32'h5A5A0000 | 32'(index));
    apb_read(table_address(5, TABLE_BANK, index), rdata, error);
    if (error || (rdata !== shadow[5][TABLE_BANK][index] && rdata !== (32'h5A5A0000 | 32'(index)))) begin
      fail($sformatf("direction word 0x%08h (pslverr %0d) after a write cut by the APB reset", rdata, error));
    end
    write_table_entry(table_address(5, TABLE_BANK, index), 32'hC3C30000 | 32'(index), error);
    read_expect(table_address(5, TABLE_BANK, index), 32'hC3C30000 | 32'(index), 1'b0, "rewritten word");
    apb_reset_during(1'b0, table_address(5, TABLE_BANK, index), 32'd0);
    read_expect(table_address(6, TABLE_BANK, 4 * row[6] + word[6]), shadow[6][TABLE_BANK][4 * row[6] + word[6]],
                1'b0, "table read in the first cycle after the APB reset");
    check_status(1'b1, 1'b0, "STATUS at the end");
    set_pclk_period(pclk_period_ps);
    $display("reset_apb: %0d APB resets in mid-access", apb_reset_hits);
    if (apb_reset_hits < 5) begin
      fail($sformatf("only %0d of 9 APB resets came in mid-access", apb_reset_hits));
    end
  endtask

  // reset_both: random traffic, both resets together at their minimum lengths, then rst_n and
  // presetn alone at every clk cycle of an APB core access
  task automatic random_traffic(input int cycles);
    longint limit;
    logic [31:0] rdata;
    bit error;
    int choice;
    int slice;
    int table_code;
    int word;
    limit = clk_cycle + longint'(cycles);
    results_checked = 1'b0;
    res_mode = READY_RANDOM;
    fork
      begin
        while (clk_cycle < limit) begin
          if (job_queue.size() < 8) begin
            choice = random_below(8);
            if (choice < 3) begin
              push_ordinary_job(16'(random_word()), 32'(random_below(3)));
            end else if (choice < 5) begin
              job_queue.push_back(header_beat(16'(random_word()), 32'(1 + random_below(4))));
            end else begin
              job_queue.push_back({1'b0, random_word(), random_word(), random_word(), random_word()});
            end
          end
          wait_cycles(1 + random_below(300));
        end
      end
      begin
        while (clk_cycle < limit) begin
          choice = random_below(10);
          slice = random_below(slices);
          if (choice < 2) begin
            read_expect(ADDR_ID, ID_VALUE, 1'b0, "ID during random traffic");
          end else if (choice < 4) begin
            apb_read(ADDR_STATUS, rdata, error);
          end else if (choice < 5) begin
            apb_read(ADDR_ROUND, rdata, error);
          end else if (choice < 6) begin
            apb_write(ADDR_LATARM, arm_word(slice, random_below(BANKS), 0, 0), error);
          end else if (choice < 7) begin
            apb_read(ADDR_LATRES + 18'(4 * slice), rdata, error);
          end else if (choice < 8) begin
            table_code = random_below(4);
            slice = random_below(slice_fields(table_code));
            pick_written(slice, table_code, word);
            apb_read(table_address(slice, table_code, word), rdata, error);
            if (!error && table_code != TABLE_STATE && rdata !== shadow[slice][table_code][word]) begin
              fail($sformatf("random traffic: table %0d word %0d of slice %0d reads 0x%08h, expected 0x%08h",
                             table_code, word, slice, rdata, shadow[slice][table_code][word]));
            end
          end else begin
            table_code = 1 + random_below(3);
            slice = random_below(slice_fields(table_code));
            pick_written(slice, table_code, word);
            write_table_entry(table_address(slice, table_code, word), random_word(), error);
          end
          wait_cycles(random_below(40));
        end
      end
    join
  endtask

  task automatic both_resets();
    logic [31:0] rdata;
    bit error;
    bit aborted;
    job_queue.delete();
    job_pause = 1'b0;

    // a core access under way, cut by the resets or done before them
    fork
      apb_access(1'b0, ADDR_LATRES, 32'd0, rdata, error, aborted);
      wait_cycles(random_below(30));
    join_any
    fork
      apb_reset_pulse(APB_RESET_PS);
      core_reset_pulse(CORE_RESET_PS);
      begin
        #(APB_RESET_PS / 1000.0);
        apb_read(ADDR_ID, rdata, error);
        if (error || rdata !== ID_VALUE) begin
          fail($sformatf("ID read after the APB reset gives 0x%08h, pslverr %0d", rdata, error));
        end
        apb_read(ADDR_ROUND, rdata, error);
        if (!error && rdata !== 32'd0) begin
          fail($sformatf("ROUND read right after both resets gives 0x%08h", rdata));
        end
      end
      begin
        expect_queue.delete();
        #(CORE_RESET_PS / 1000.0);
        results_checked = 1'b1;
        res_mode = READY_ALWAYS;
        push_ordinary_job(16'h0B01, 32'd1);
        expect_refusal(16'h0B01, 4'd2, 32'd0);
      end
    join
    wait_results(FRAME, "refusal after both resets");
    wait_core_running();
    check_status(1'b0, 1'b0, "STATUS after both resets");
    read_expect(ADDR_ROUND, 32'd0, 1'b0, "ROUND after both resets");
  endtask

  // presetn alone at every clk cycle of a table access, counted from its setup phase. A cut
  // write lands or not. The read in the first pclk cycle after the reset must get its own
  // response, never the one that the core was still working on.
  task automatic apb_reset_sweep(input int offsets);
    int slice;
    int table_code;
    int word;
    int cut;
    bit write;
    bit error;
    bit aborted;
    logic [17:0] address;
    logic [31:0] expected;
    logic [31:0] wdata;
    logic [31:0] rdata;
    cut = 0;
    for (int offset = 0; offset < offsets; offset++) begin
      table_code = 1 + random_below(3);
      slice = random_below(slice_fields(table_code));
      pick_written(slice, table_code, word);
      address = table_address(slice, table_code, word);
      expected = shadow[slice][table_code][word];
      write = 1'((offset + seed) % 2);
      wdata = ~expected;
      fork
        begin
          apb_access(write, address, wdata, rdata, error, aborted);
          cut = cut + int'(aborted);
          if (!aborted && (error || (!write && rdata !== expected))) begin
            fail($sformatf("table %s at APB reset offset %0d: pslverr %0d, data 0x%08h, expected 0x%08h",
                           write ? "write" : "read", offset, error, rdata, expected));
          end
        end
        begin
          wait (apb_psel);
          repeat (offset) @(posedge clk);
          #0.1;
          apb_reset_pulse(APB_RESET_PS);
        end
      join

      // the word after the reset: the old one, or the new one if a write landed
      apb_read(address, rdata, error);
      if (error || (rdata !== expected && !(write && rdata === wdata))) begin
        fail($sformatf("%s cut at offset %0d: word reads 0x%08h (pslverr %0d), expected 0x%08h%s",
                       write ? "write" : "read", offset, rdata, error, expected,
                       write ? $sformatf(" or 0x%08h", wdata) : ""));
      end else begin
        shadow[slice][table_code][word] = rdata;
      end
    end
    $display("reset_both: %0d of %0d table accesses cut by the APB reset, pclk %0d ps (0: with clk)", cut, offsets,
             pclk_high_ps + pclk_low_ps);
  endtask

  task automatic run_reset_both();
    bit error;
    int slice;
    int table_code;
    int word;
    int handshake;
    int offsets;
    int refused;
    logic [31:0] rdata;
    logic [17:0] address;
    logic [31:0] expected;

    // a few words of every table, written and read back
    for (int code = TABLE_STATE; code <= TABLE_BANK; code++) begin
      for (int field = 0; field < slice_fields(code); field++) begin
        for (int write = 0; write < 3; write++) begin
          word = random_below(table_words(code));
          write_table_entry(table_address(field, code, word), random_word(), error);
          if (error) begin
            fail("table write refused with the engine idle");
          end
        end
      end
    end
    write_table_entry(ADDR_BROADCAST | (18'(TABLE_WEIGHT) << 12) | 18'(4 * 17), 32'h3F000000, error);
    check_table_samples(1, 1'b1);

    // both resets from a running engine and random traffic, twice
    for (int pass = 0; pass < 2; pass++) begin
      write_table_entry(ADDR_ROUND, 32'(random_below(1000)), error);
      push_ordinary_job(16'h0B00, 32'd3);
      random_traffic(1500 + random_below(3000));
      res_mode = READY_HOLD;
      wait_cycles(3);
      both_resets();
    end

    // handshake length of an undisturbed core access
    write_expect(ADDR_ROUND, 32'h00000777, 1'b0, "ROUND write");
    handshake = int'(apb_done_cycle - apb_setup_cycle);
    read_expect(ADDR_ROUND, 32'h00000777, 1'b0, "ROUND read back");
    offsets = (handshake + 6 > 80) ? 80 : handshake + 6;
    $display("reset_both: core access takes %0d clk cycles, sweeping %0d offsets", handshake, offsets);

    // rst_n at each clk cycle of a ROUND write: the write may land before the reset, which
    // clears ROUND, but never after it
    refused = 0;
    for (int offset = 0; offset < offsets; offset++) begin
      wait_core_running();
      fork
        begin
          apb_write(ADDR_ROUND, 32'h00001000 + 32'(offset), error);
          refused = refused + int'(error);
        end
        begin
          wait (apb_psel);
          @(posedge pclk);
          repeat (offset) @(posedge clk);
          #0.1;
          core_reset_pulse(CORE_RESET_PS);
        end
      join
      wait_core_running();
      read_expect(ADDR_ROUND, 32'd0, 1'b0, $sformatf("ROUND after a reset at write offset %0d", offset));
      check_status(1'b0, 1'b0, "STATUS after a reset in a write");
    end
    $display("reset_both: %0d of %0d ROUND writes ended with pslverr", refused, offsets);

    // rst_n at every other clk cycle of a table read: data or pslverr, never wrong data
    refused = 0;
    for (int offset = seed % 2; offset < offsets; offset += 2) begin
      table_code = 1 + random_below(3);
      slice = random_below(slice_fields(table_code));
      pick_written(slice, table_code, word);
      address = table_address(slice, table_code, word);
      expected = shadow[slice][table_code][word];
      wait_core_running();
      fork
        begin
          apb_read(address, rdata, error);
          refused = refused + int'(error);
          if (!error && rdata !== expected) begin
            fail($sformatf("read at reset offset %0d returns 0x%08h, expected 0x%08h", offset, rdata, expected));
          end
        end
        begin
          wait (apb_psel);
          @(posedge pclk);
          repeat (offset) @(posedge clk);
          #0.1;
          core_reset_pulse(CORE_RESET_PS);
        end
      join
    end
    $display("reset_both: %0d of %0d table reads ended with pslverr", refused, offsets / 2);
    apb_reset_sweep(offsets);

    // Again with pclk following clk. Only there does the reset reach the core while it still
    // works on the access, which then ends without an acknowledge.
    set_pclk_period(0);
    apb_reset_sweep(32);
    set_pclk_period(10000);

    // accesses and jobs go on afterwards
    wait_core_running();
    check_table_samples(1, 1'b0);
    write_table_entry(ADDR_ROUND, 32'h00000005, error);
    check_status(1'b1, 1'b0, "STATUS after the sweep");
    push_ordinary_job(16'h0B02, 32'd0);
    expect_refusal(16'h0B02, 4'd1, 32'd5);
    wait_results(FRAME, "zero-round job after the sweep");
  endtask

  // reset_crossing: a reset at each clk cycle of a table access through the APB crossing,
  // from the setup phase until the acknowledge has fallen again. Every reset is at its
  // minimum length, and the accesses after it start in the first pclk cycle after it ends.
  localparam int RESET_CORE = 0;
  localparam int RESET_APB = 1;
  localparam int RESET_BOTH = 2;
  localparam int RECOVERY_TRIES = 8;

  function automatic string reset_label(input int kind);
    case (kind)
      RESET_CORE: return "rst_n";
      RESET_APB: return "presetn";
      default: return "both resets";
    endcase
  endfunction

  task automatic pulse_resets(input int kind);
    fork
      begin
        if (kind != RESET_APB) begin
          core_reset_pulse(CORE_RESET_PS);
        end
      end
      begin
        if (kind != RESET_CORE) begin
          apb_reset_pulse(APB_RESET_PS);
        end
      end
    join
  endtask

  // While the core's reset state is still in the APB domain a table read ends at once with
  // pslverr and zero data, so we retry it a few times. After presetn alone the first read
  // must already get its word.
  task automatic read_after_reset(input int kind, input logic [17:0] address, output logic [31:0] rdata,
                                  output bit answered, input string what);
    bit error;
    answered = 1'b0;
    for (int attempt = 0; attempt < RECOVERY_TRIES && !answered; attempt++) begin
      apb_read(address, rdata, error);
      if (error && rdata !== 32'd0) begin
        fail($sformatf("%s: pslverr with data 0x%08h", what, rdata));
      end
      if (error && kind == RESET_APB) begin
        fail($sformatf("%s: pslverr after presetn alone", what));
      end
      answered = !error;
    end
    if (!answered) begin
      fail($sformatf("%s: still pslverr after %0d reads", what, RECOVERY_TRIES));
    end
  endtask

  // sweep words in the last bank, which sits in the top row, farthest from the crossing
  int crossing_word;
  int crossing_other;
  logic [31:0] crossing_other_value;
  int crossing_answered;
  int crossing_refused;
  int crossing_aborted;
  int crossing_landed;

  // One access with the reset at the given clk edge after psel rose. Afterwards another word
  // of the same bank must read back its own value, so that no response of the cut access
  // reaches a later one. After a write the cut word must hold the old or the new value, and
  // the new one when the write was answered without pslverr, since a core reset keeps the
  // tables. Last a third value is written and read back, which a replay of the cut write
  // would overwrite.
  task automatic crossing_trial(input int kind, input bit write, input int offset, input logic [31:0] wdata,
                                input logic [31:0] later, output bit answered_clean);
    logic [17:0] address;
    logic [17:0] other_address;
    logic [31:0] previous;
    logic [31:0] rdata;
    bit error;
    bit aborted;
    bit answered;
    string what;

    address = table_address(BANKS - 1, TABLE_BANK, crossing_word);
    other_address = table_address(BANKS - 1, TABLE_BANK, crossing_other);
    previous = shadow[BANKS - 1][TABLE_BANK][crossing_word];
    if (write) begin
      what = $sformatf("%s at cycle %0d of a table write", reset_label(kind), offset);
    end else begin
      what = $sformatf("%s at cycle %0d of a table read", reset_label(kind), offset);
    end

    // A few idle clk cycles first, so that the trials meet pclk at different phases of clk.
    wait_cycles(random_below(11));
    fork
      apb_access(write, address, wdata, rdata, error, aborted);
      begin
        wait (apb_psel);
        repeat (offset) @(posedge clk);
        #0.1;
        pulse_resets(kind);
      end
    join
    answered_clean = !aborted && !error;
    crossing_answered = crossing_answered + int'(answered_clean);
    crossing_refused = crossing_refused + int'(!aborted && error);
    crossing_aborted = crossing_aborted + int'(aborted);
    if (!aborted && error && rdata !== 32'd0) begin
      fail($sformatf("%s: pslverr with data 0x%08h", what, rdata));
    end
    if (!write && answered_clean && rdata !== previous) begin
      fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, rdata, previous));
    end
    if (kind != RESET_CORE && !aborted && !answered_clean) begin
      fail($sformatf("%s: pslverr though the core was not reset", what));
    end

    read_after_reset(kind, other_address, rdata, answered, {what, ": other word"});
    if (answered && rdata !== crossing_other_value) begin
      fail($sformatf("%s: other word reads 0x%08h, expected 0x%08h", what, rdata, crossing_other_value));
    end
    if (!write) begin
      return;
    end
    read_after_reset(kind, address, rdata, answered, {what, ": cut word"});
    if (!answered) begin
      return;
    end
    if (answered_clean && rdata !== wdata) begin
      fail($sformatf("%s: the write was answered but the word reads 0x%08h, expected 0x%08h", what, rdata, wdata));
    end else if (rdata !== previous && rdata !== wdata) begin
      fail($sformatf("%s: word reads 0x%08h, expected 0x%08h or 0x%08h", what, rdata, previous, wdata));
    end
    crossing_landed = crossing_landed + int'(!answered_clean && rdata === wdata);
    shadow[BANKS - 1][TABLE_BANK][crossing_word] = rdata;

    write_table_entry(address, later, error);
    if (error) begin
      fail($sformatf("%s: the next write was refused", what));
    end
    read_expect(address, later, 1'b0, {what, ": word after the next write"});
  endtask

  task automatic part_reset_crossing();
    longint start;
    int read_cycles;
    int write_cycles;
    int drain_cycles;
    int span;
    int step;
    int trials;
    bit answered;
    bit error;
    logic [31:0] rdata;
    logic [31:0] wdata;
    logic [31:0] later;
    string access_name;

    crossing_word = 4 * (8 * (BANKS - 1) + 7) + random_below(4);
    crossing_other = crossing_word ^ 1;
    crossing_other_value = 32'h5A000000 | 32'(random_below(1 << 16));
    write_table_entry(table_address(BANKS - 1, TABLE_BANK, crossing_other), crossing_other_value, error);
    write_table_entry(table_address(BANKS - 1, TABLE_BANK, crossing_word), 32'hC0000000, error);
    if (error) begin
      fail("reset_crossing: table write refused with the engine idle");
    end

    // Length of the transfer: a lone read and a lone write, then a read right behind the
    // write, which waits for the write's acknowledge to fall before its request rises.
    start = clk_cycle;
    read_expect(table_address(BANKS - 1, TABLE_BANK, crossing_other), crossing_other_value, 1'b0,
                "reset_crossing: lone read");
    read_cycles = int'(apb_done_cycle - start);
    start = clk_cycle;
    write_table_entry(table_address(BANKS - 1, TABLE_BANK, crossing_word), 32'hC0000001, error);
    write_cycles = int'(apb_done_cycle - start);
    start = clk_cycle;
    read_expect(table_address(BANKS - 1, TABLE_BANK, crossing_other), crossing_other_value, 1'b0,
                "reset_crossing: read behind a write");
    drain_cycles = int'(apb_done_cycle - start) - read_cycles;
    drain_cycles = (drain_cycles < 0) ? 0 : drain_cycles;
    span = write_cycles + drain_cycles + 12;
    $display("reset_crossing: table read %0d, write %0d clk cycles, %0d more for a read behind the write; sweeping %0d cycles",
             read_cycles, write_cycles, drain_cycles, span);

    // Writes at every cycle for each reset alone, and at every fourth for both together.
    // Reads at every other cycle for each reset alone, starting at a cycle that the seed picks.
    for (int kind = RESET_CORE; kind <= RESET_BOTH; kind++) begin
      for (int write = 1; write >= (kind == RESET_BOTH ? 1 : 0); write--) begin
        access_name = write ? "write" : "read";
        crossing_answered = 0;
        crossing_refused = 0;
        crossing_aborted = 0;
        crossing_landed = 0;
        trials = 0;
        step = (kind == RESET_BOTH) ? 4 : (write ? 1 : 2);
        for (int offset = write ? 0 : seed % 2; offset <= span; offset += step) begin
          wdata = {4'h9, 4'(kind), 8'(offset), 16'(random_word())};
          later = {4'h6, 4'(kind), 8'(offset), 16'(random_word())};
          crossing_trial(kind, 1'(write), offset, wdata, later, answered);
          trials = trials + 1;
          if (offset < 2 && answered) begin
            fail($sformatf("%s at cycle %0d of a table %s did not cut it", reset_label(kind), offset,
                           access_name));
          end
          if (offset + step > span && !answered) begin
            fail($sformatf("%s at cycle %0d still cut the table %s, so the sweep ends inside the transfer",
                           reset_label(kind), offset, access_name));
          end
        end
        $display("reset_crossing: %s at %0d cycles of a table %s, step %0d: %0d answered, %0d pslverr, %0d cut by presetn, %0d cut writes landed",
                 reset_label(kind), trials, access_name, step, crossing_answered, crossing_refused,
                 crossing_aborted, crossing_landed);
      end
    end

    // ordinary accesses afterwards
    wait_core_running();
    check_status(1'b0, 1'b0, "STATUS after the crossing sweep");
    read_expect(ADDR_ROUND, 32'd0, 1'b0, "ROUND after the crossing sweep");
    read_after_reset(RESET_APB, table_address(BANKS - 1, TABLE_BANK, crossing_other), rdata, answered,
                     "reset_crossing: other word at the end");
    if (answered && rdata !== crossing_other_value) begin
      fail($sformatf("reset_crossing: other word reads 0x%08h at the end", rdata));
    end
  endtask

  // streams: refused descriptors only, so that no table load is needed
  // Every result entry is filled while res_ready is low, and a descriptor then waits. It may
  // be refused only after the oldest result's last beat has left, which a sparse res_ready
  // drain spreads out. Then bursts of four held results with res_ready high give the beat
  // rate, and last a core reset in mid-descriptor gives the edge at which job_ready falls.
  localparam logic [31:0] ROUNDS_PAST_LIMIT = 32'h08000001;
  localparam int RATE_BURSTS = 8;
  localparam int RATE_MIN_PER_KCYCLE = 980;

  int refusal_count;

  task automatic push_refusal(input logic [31:0] round, input bit state_loaded);
    logic [15:0] id;
    logic [31:0] rounds;
    logic [3:0] status;
    id = 16'hC000 | 16'(refusal_count);
    refusal_count = refusal_count + 1;
    if (random_below(2) == 0) begin
      rounds = 32'd0;
      status = 4'd1;
    end else if (!state_loaded) begin
      rounds = 32'd1 + 32'(random_below(1000));
      status = 4'd2;
    end else begin
      rounds = ROUNDS_PAST_LIMIT + (random_word() >> 5);
      status = 4'd3;
    end
    job_queue.push_back(header_beat(id, rounds));
    repeat (3) job_queue.push_back({1'b0, random_word(), random_word(), random_word(), random_word()});
    expect_refusal(id, status, round);
  endtask

  // Descriptor c, counted from 1, may be refused only once result c - 4 has left, so that
  // result's last beat must leave at an edge before the one at which job_ready rises again.
  task automatic watch_refusals(input int first_descriptor, input int first_result, input int count,
                                input longint limit, output int waited);
    int descriptor;
    int result;
    bit low_seen;
    descriptor = first_descriptor;
    waited = 0;
    low_seen = 1'b0;
    while (descriptor < first_descriptor + count && clk_cycle < limit) begin
      @(negedge clk);
      #0.01;
      if (descriptors_sent <= descriptor) begin
        low_seen = 1'b0;
        continue;
      end
      if (!job_ready) begin
        low_seen = 1'b1;
        continue;
      end
      if (!low_seen) begin
        continue;
      end
      result = descriptor - first_descriptor - 4;
      if (result >= 0) begin
        if (result_last_cycle.size() <= first_result + result) begin
          fail($sformatf("descriptor %0d refused with every entry in use, before result %0d left",
                         descriptor - first_descriptor + 1, result + 1));
        end else if (result_last_cycle[first_result + result] >= clk_cycle) begin
          fail($sformatf("descriptor %0d refused at cycle %0d, its entry's last beat left at cycle %0d",
                         descriptor - first_descriptor + 1, clk_cycle, result_last_cycle[first_result + result]));
        end else if (descriptor_last_cycle[descriptor] < result_last_cycle[first_result + result]) begin
          waited = waited + 1;
        end
      end
      descriptor = descriptor + 1;
      low_seen = 1'b0;
    end
  endtask

  task automatic part_streams();
    int first_descriptor;
    int first_result;
    int waited;
    int first_beats;
    int beats;
    longint cycles;
    longint figure;
    logic [31:0] round;
    bit loaded;
    bit error;
    refusal_count = 0;

    // every entry in use, then a sparse drain
    res_mode = READY_HOLD;
    job_gap_max = 3;
    round = 32'd0;
    loaded = 1'b0;
    first_descriptor = descriptors_sent;
    first_result = result_last_cycle.size();
    first_beats = beats_received;
    fork
      watch_refusals(first_descriptor, first_result, 32, clk_cycle + 20000, waited);
      begin
        repeat (5) push_refusal(round, loaded);
        wait (job_queue.size() == 0);
        wait_cycles(300);
        if (beats_received != first_beats || !res_valid) begin
          fail("held results: a beat left while res_ready was low, or none was shown");
        end
        if (job_ready) begin
          fail("held results: the fifth descriptor did not wait for a free entry");
        end
        res_mode = READY_SPARSE;
        for (int descriptor = 5; descriptor < 32; descriptor++) begin
          wait (job_queue.size() == 0);
          push_refusal(round, loaded);
        end
        wait_results(20000, "sparse drain of held results");
      end
    join
    $display("streams: %0d descriptors refused after waiting for a free entry, %0d of %0d paused before their last beat",
             waited, last_beat_pauses, descriptors_sent);
    if (waited < 16) begin
      fail($sformatf("only %0d descriptors waited for a free entry", waited));
    end

    // beat rate of held results with res_ready high, refused past the last round too
    wait_engine_idle(1000);
    round = 32'h00ABC000 | 32'(random_below(4096));
    write_table_entry(ADDR_ROUND, round, error);
    if (error) begin
      fail("ROUND write refused with the engine idle");
    end
    loaded = 1'b1;
    beats = 0;
    cycles = 0;
    for (int burst = 0; burst < RATE_BURSTS; burst++) begin
      res_mode = READY_HOLD;
      repeat (5) push_refusal(round, loaded);
      wait (job_queue.size() == 0);
      wait_cycles(40);
      beat_cycles.delete();
      beat_timing = 1'b1;
      res_mode = READY_ALWAYS;
      wait_results(2000, "beat rate burst");
      beat_timing = 1'b0;
      if (beat_cycles.size() != 20) begin
        fail($sformatf("beat rate burst %0d: %0d beats", burst, beat_cycles.size()));
      end else begin
        beats = beats + 16;
        cycles = cycles + beat_cycles[15] - beat_cycles[0] + 1;
      end
    end
    job_gap_max = 0;
    if (cycles > 0) begin
      figure = (longint'(beats) * 1000) / cycles;
      $display("streams: %0d held result beats in %0d cycles with res_ready high", beats, cycles);
      $display("FIGURE result_beats_per_kcycle %0d", figure);
      if (figure < RATE_MIN_PER_KCYCLE) begin
        fail($sformatf("result beat rate %0d per kcycle, expected at least %0d", figure, RATE_MIN_PER_KCYCLE));
      end
    end

    // A descriptor whose last beat meets the third edge after rst_n falls is dropped, and
    // job_ready is high up to that edge.
    wait_cycles(20);
    if (!job_ready) begin
      fail("job_ready low with the engine idle");
    end
    job_queue.push_back(header_beat(16'hC0DE, 32'd0));
    repeat (3) job_queue.push_back({1'b0, random_word(), random_word(), random_word(), random_word()});
    wait (job_queue.size() == 3);
    @(posedge clk);
    #0.3;
    fork
      core_reset_pulse(CORE_RESET_PS);
      begin
        for (int edge_count = 0; edge_count < 8; edge_count++) begin
          @(negedge clk);
          if (reset_edges != edge_count) begin
            fail($sformatf("reset edge count %0d at sample %0d", reset_edges, edge_count));
          end
          if (edge_count < 3 && !job_ready) begin
            fail($sformatf("job_ready low at rising edge %0d after rst_n fell", edge_count));
          end
        end
        if (job_queue.size() != 0) begin
          fail("descriptor beats left over after the reset edge");
        end
      end
    join
    wait_core_running();
    push_refusal(32'd0, 1'b0);
    wait_results(2000, "refusal after the reset in mid-descriptor");
  endtask

  // Runs
  // +test= takes a list of parts separated by commas, run in order on one table load. A part
  // that needs a fresh state writes the state table alone when the rest is in place.
  function automatic bit list_has(input string list, input string name);
    int start;
    start = 0;
    for (int index = 0; index <= list.len(); index++) begin
      if (index == list.len() || list[index] == ",") begin
        if (list.substr(start, index - 1) == name) begin
          return 1'b1;
        end
        start = index + 1;
      end
    end
    return 1'b0;
  endfunction

  task automatic run_part(input string name);
    part_name = name;
    watchdog_deadline_ns = $realtime + part_time_ns;
    case (name)
      "reset_core": part_reset_core();
      "reset_apb": begin
        if (!list_has(test_name, "reset_core")) begin
          apb_resets_during_jobs();
        end
      end
      "tables": part_tables();
      "latency": part_latency();
      "contention": part_contention();
      "backpressure": part_backpressure();
      "workload": part_workload();
      "special": part_case("special", 1'b0, 1'b0, 1'b1);
      "extremes": part_case("extremes", 1'b0, 1'b0, 1'b1);
      "refused": part_case("refused", 1'b0, 1'b1, 1'b1);
      "round_limit": part_case("round_limit", 1'b0, 1'b0, 1'b1);
      "streams": part_streams();
      "monitor_start": part_monitor_start();
      "round_read": part_round_read();
      "reset_both": begin
        state_fresh = 1'b0;
        set_pclk_period(10000);
        run_reset_both();
        set_pclk_period(pclk_period_ps);
      end
      "reset_crossing": begin
        set_pclk_period(10000);
        part_reset_crossing();
        set_pclk_period(pclk_period_ps);
      end
      default: fail({"no test part named ", name});
    endcase
  endtask

  initial begin
    int start;
    error_count = 0;
    clk_cycle = 0;
    core_reset_cycles = 0;
    reset_fall_ns = 0.0;
    reset_edges = 0;
    apb_reset_edges = 0;
    clocks_running = 1'b0;
    apb_abort = 1'b0;
    apb_setup_cycle = 0;
    apb_done_cycle = 0;
    tables_loaded = 1'b0;
    state_fresh = 1'b0;
    busy_word = 0;
    busy_coef = 0;
    rst_n = 1'b0;
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 18'd0;
    apb_pwdata = 32'd0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 9'd0;
    slices = 8;
    clear_shadow();

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "tables";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 0.943;
    end
    random_state = 32'h9E3779B9 ^ 32'(seed);
    void'(random_word());
    clk_high_ps = int'(clk_period_ns * 1000.0) / 2;
    clk_low_ps = int'(clk_period_ns * 1000.0) - clk_high_ps;
    if (!$value$plusargs("pclk_ps=%d", pclk_period_ps)) begin
      pclk_period_ps = 10000;
    end
    pclk_phase_ps = 1 + random_below(9998);
    if (real'(pclk_period_ps) > clk_period_ns * 1000.0) begin
      part_time_ns = PART_TIME_NS * real'(pclk_period_ps) / (clk_period_ns * 1000.0);
    end
    apb_resets_wanted = list_has(test_name, "reset_apb");
    set_pclk_period((list_has(test_name, "reset_both") || list_has(test_name, "reset_crossing")) ? 10000 : pclk_period_ps);
    clocks_running = 1'b1;
    $display("test %s, seed %0d, clk %0d ps, pclk %0d ps (0: with clk) from %0d ps", test_name, seed,
             clk_high_ps + clk_low_ps, pclk_high_ps + pclk_low_ps, pclk_phase_ps);

    watchdog_deadline_ns = part_time_ns;
    initial_reset();
    begin
      logic [31:0] status;
      wait_core_running();
      read_status(status);
      if (status[7:4] == 4'd4 || status[7:4] == 4'd8) begin
        slices = int'(status[7:4]);
      end else begin
        fail($sformatf("STATUS reports %0d slices", status[7:4]));
      end
    end

    start = 0;
    for (int index = 0; index <= test_name.len(); index++) begin
      if (index == test_name.len() || test_name[index] == ",") begin
        run_part(test_name.substr(start, index - 1));
        start = index + 1;
      end
    end
    wait_cycles(50);
    if (expect_queue.size() != 0) begin
      fail($sformatf("%0d result beats never arrived", expect_queue.size()));
    end
    $display("%s: %0d results, %0d beats received by %s", test_name, results_received, beats_received, now_ns());
    finish_run();
  end

endmodule
