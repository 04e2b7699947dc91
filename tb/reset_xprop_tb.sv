`timescale 1ps/1ps
// Four-state reset run of tarberon_mce: no control output may be unknown after reset
module reset_xprop_tb;
  import mce_pkg::*;

  localparam int CLK_HIGH_PS = 471;
  localparam int CLK_LOW_PS = 472;
  localparam int PCLK_HALF_PS = 5000;
  localparam int CORE_RESET_PS = 50000;
  localparam int APB_RESET_PS = 40000;
  localparam int CHECK_CYCLES = 600;
  localparam int TRAFFIC_CYCLE = 100;
  localparam int TIMEOUT_CYCLES = 400;
  localparam logic [17:0] ADDR_STATUS = 18'h00004;
  localparam logic [17:0] ADDR_ROUND = 18'h00008;
  localparam logic [15:0] JOB_ID = 16'h00A5;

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

  // slice and crossbar controls
  logic [NUM_SLICES-1:0] sts_valid;
  logic [NUM_SLICES-1:0] sts_busy;
  logic [NUM_SLICES-1:0] acc_valid;
  logic [NUM_SLICES-1:0] xrq_valid;
  logic [NUM_SLICES*BANKS_PER_SLICE-1:0] bks_valid;
  logic [NUM_SLICES-1:0] xrs_valid;
  logic [NUM_SLICES*BANKS_PER_SLICE-1:0] bkq_valid;

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_slice
    assign sts_valid[s] = dut.u_slice[s].sts_valid;
    assign sts_busy[s] = dut.u_slice[s].sts_busy;
    assign acc_valid[s] = dut.u_slice[s].acc_valid;
    assign xrq_valid[s] = dut.u_slice[s].xrq_valid;
    assign bks_valid[s*BANKS_PER_SLICE +: BANKS_PER_SLICE] = dut.u_slice[s].bks_valid;
  end

  assign xrs_valid = dut.u_xbar.xrs_valid;
  assign bkq_valid = dut.u_xbar.bkq_valid;

  // clocks
  initial begin
    clk = 1'b0;
    forever begin
      #CLK_LOW_PS clk = 1'b1;
      #CLK_HIGH_PS clk = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    forever begin
      #PCLK_HALF_PS pclk = ~pclk;
    end
  end

  // Inputs
  // Every input is known from time 0, and only the registers start unknown.
  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    job_valid = 1'b0;
    job_first = 1'b0;
    job_data = '0;
    res_ready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  end

  // resets at their minimum lengths
  initial begin
    #APB_RESET_PS presetn = 1'b1;
  end

  initial begin
    #CORE_RESET_PS rst_n = 1'b1;
  end

  // Checked signals
  localparam int SIGNALS = 15;
  localparam int CORE_SIGNALS = 12;

  string signal_name [SIGNALS];
  int unknown_count [SIGNALS];
  int core_cycle;
  int apb_cycle;
  bit checking;
  int result_beats;
  int apb_reads;
  int traffic_errors;

  initial begin
    signal_name[0] = "job_ready";
    signal_name[1] = "res_valid";
    signal_name[2] = "res_first";
    signal_name[3] = "scan_out";
    signal_name[4] = "res_data while res_valid";
    signal_name[5] = "u_slice[*].sts_valid";
    signal_name[6] = "u_slice[*].sts_busy";
    signal_name[7] = "u_slice[*].acc_valid";
    signal_name[8] = "u_slice[*].xrq_valid";
    signal_name[9] = "u_slice[*].bks_valid";
    signal_name[10] = "u_xbar.xrs_valid";
    signal_name[11] = "u_xbar.bkq_valid";
    signal_name[12] = "apb_pready";
    signal_name[13] = "apb_pslverr";
    signal_name[14] = "apb_prdata at pready";
    for (int i = 0; i < SIGNALS; i++) begin
      unknown_count[i] = 0;
    end
    core_cycle = 0;
    apb_cycle = 0;
    checking = 1'b0;
    result_beats = 0;
    apb_reads = 0;
    traffic_errors = 0;
  end

  task automatic sample(input int index, input bit unknown, input string value);
    if (unknown) begin
      if (unknown_count[index] == 0) begin
        $display("X at %0d ps, clk cycle %0d after reset: %s = %s", $time, core_cycle,
                 signal_name[index], value);
      end
      unknown_count[index] = unknown_count[index] + 1;
    end
  endtask

  // Sampling
  // Both domains are sampled on their falling edges, away from the edges
  // that update them.
  always @(negedge clk) begin
    if (checking) begin
      core_cycle = core_cycle + 1;
      sample(0, $isunknown(job_ready), $sformatf("%b", job_ready));
      sample(1, $isunknown(res_valid), $sformatf("%b", res_valid));
      sample(2, $isunknown(res_first), $sformatf("%b", res_first));
      sample(3, $isunknown(scan_out), $sformatf("%b", scan_out));
      if (res_valid === 1'b1) begin
        sample(4, $isunknown(res_data), $sformatf("%h", res_data));
      end
      sample(5, $isunknown(sts_valid), $sformatf("%b", sts_valid));
      sample(6, $isunknown(sts_busy), $sformatf("%b", sts_busy));
      sample(7, $isunknown(acc_valid), $sformatf("%b", acc_valid));
      sample(8, $isunknown(xrq_valid), $sformatf("%b", xrq_valid));
      sample(9, $isunknown(bks_valid), $sformatf("%b", bks_valid));
      sample(10, $isunknown(xrs_valid), $sformatf("%b", xrs_valid));
      sample(11, $isunknown(bkq_valid), $sformatf("%b", bkq_valid));
    end
  end

  always @(negedge pclk) begin
    if (checking && presetn) begin
      apb_cycle = apb_cycle + 1;
      sample(12, $isunknown(apb_pready), $sformatf("%b", apb_pready));
      sample(13, $isunknown(apb_pslverr), $sformatf("%b", apb_pslverr));
      if (apb_psel && apb_penable && apb_pready === 1'b1) begin
        sample(14, $isunknown(apb_prdata), $sformatf("%h", apb_prdata));
      end
    end
  end

  // Descriptor
  // One job before ROUND is written, so it is refused with status 2 and
  // gives a result without reading any table.
  task automatic send_beat(input logic first, input logic [127:0] data);
    int waits;
    job_valid <= 1'b1;
    job_first <= first;
    job_data <= data;
    waits = 0;
    do begin
      @(posedge clk);
      waits = waits + 1;
    end while (job_ready !== 1'b1 && waits < TIMEOUT_CYCLES);
    if (job_ready !== 1'b1) begin
      $display("descriptor beat not taken in %0d cycles", TIMEOUT_CYCLES);
      traffic_errors = traffic_errors + 1;
    end
    job_valid <= 1'b0;
    job_first <= 1'b0;
    job_data <= '0;
  endtask

  initial begin
    wait (rst_n === 1'b1);
    repeat (TRAFFIC_CYCLE) @(posedge clk);
    send_beat(1'b1, {64'd0, 16'd0, JOB_ID, 32'd1});
    send_beat(1'b0, '0);
    send_beat(1'b0, '0);
    send_beat(1'b0, '0);
  end

  always @(posedge clk) begin
    if (checking && res_valid === 1'b1 && res_ready) begin
      result_beats = result_beats + 1;
    end
  end

  // Core and APB reads
  // ROUND crosses into the core, STATUS is answered in the APB domain.
  task automatic apb_read(input logic [17:0] address);
    int waits;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1 && waits < TIMEOUT_CYCLES) begin
      @(negedge pclk);
      waits = waits + 1;
    end
    if (apb_pready === 1'b1) begin
      apb_reads = apb_reads + 1;
    end else begin
      $display("APB read of 0x%05h not answered in %0d pclk cycles", address, TIMEOUT_CYCLES);
      traffic_errors = traffic_errors + 1;
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    wait (rst_n === 1'b1);
    repeat (TRAFFIC_CYCLE) @(posedge clk);
    apb_read(ADDR_ROUND);
    apb_read(ADDR_STATUS);
  end

  // Run and verdict
  int unknown_total;
  int unknown_signals;

  initial begin
    wait (rst_n === 1'b1);
    @(negedge clk);
    checking = 1'b1;
    wait (core_cycle == CHECK_CYCLES);
    checking = 1'b0;

    unknown_total = 0;
    unknown_signals = 0;
    for (int i = 0; i < SIGNALS; i++) begin
      if (unknown_count[i] != 0) begin
        if (i < CORE_SIGNALS) begin
          $display("%s unknown in %0d clk cycles", signal_name[i], unknown_count[i]);
        end else begin
          $display("%s unknown in %0d pclk cycles", signal_name[i], unknown_count[i]);
        end
        unknown_total = unknown_total + unknown_count[i];
        unknown_signals = unknown_signals + 1;
      end
    end
    if (result_beats != 4) begin
      $display("expected the refused job's 4 result beats, saw %0d", result_beats);
      traffic_errors = traffic_errors + 1;
    end
    if (apb_reads != 2) begin
      $display("expected 2 answered APB reads, saw %0d", apb_reads);
      traffic_errors = traffic_errors + 1;
    end

    if (unknown_total == 0 && traffic_errors == 0) begin
      $display("xprop PASS: %0d clk and %0d pclk cycles after reset, every control output known",
               core_cycle, apb_cycle);
      $finish;
    end else begin
      $display("xprop FAIL: %0d unknown samples on %0d signals, %0d traffic errors, in %0d clk cycles after reset",
               unknown_total, unknown_signals, traffic_errors, core_cycle);
      $fatal(1, "unknown control outputs after reset");
    end
  end

endmodule
