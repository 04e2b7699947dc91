// Crossbar requester of a slice, with its read credits and latency monitor.
// The request register (edge 0) drives the xrq_ pins and the input register
// (edge 8) takes the xrs_ pins. A read holds one credit from the request
// register until its response has been in the input register, and all reads
// in flight are on one bank, so a read of another bank waits until they are
// back. The monitor sends one read of its own and counts the cycles between
// the two registers. It arms only while the Sobol unit is idle and no block
// is loading: from arm to the Sobol unit's first direction read are then at
// least 15 cycles, so that the monitor's read, which holds the Sobol reads
// back until its response is in, may count up to 20 cycles and the first
// fetch slot's four reads still issue by its cycle 7, in time for the emit
// slot.
module mce_xreq
  import mce_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_en,
  input  logic req_valid,
  input  logic [2:0] req_bank,
  input  logic [7:0] req_row,
  input  logic [1:0] req_word,
  output logic req_ready,
  output logic resp_valid,
  output logic [31:0] resp_data,
  output logic xrq_valid,
  output logic [2:0] xrq_bank,
  output logic [7:0] xrq_row,
  output logic [1:0] xrq_word,
  input  logic xrs_valid,
  input  logic [31:0] xrs_data,
  output logic drained,
  input  logic sobol_idle,
  input  logic block_loading,
  input  logic tab_valid,
  input  logic tab_write,
  input  logic [9:0] tab_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] tab_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic tab_done,
  output logic tab_error,
  output logic [31:0] tab_rdata
);

  localparam int COUNT_BITS = $clog2(READ_CREDITS + 1);

  logic gclk;
  logic [COUNT_BITS-1:0] outstanding;
  logic [2:0] current_bank;
  logic input_valid;
  logic [31:0] input_data;
  logic credit_free;
  logic last_returning;
  logic issue;
  logic arm;
  logic monitor_wait;
  logic monitor_done;
  logic [7:0] monitor_count;
  logic [31:0] monitor_data;

  // clock gate
  mce_clock_gate u_gate (
    .clk(clk),
    .enable(req_valid | tab_valid | tab_done | !drained | rst),
    .test_enable(test_en),
    .gclk(gclk)
  );

  // Credits and the bank rule
  // A response in the input register gives its credit back in the same cycle.
  assign credit_free = outstanding != COUNT_BITS'(READ_CREDITS) || input_valid;
  assign last_returning = outstanding == COUNT_BITS'(1) && input_valid;
  assign req_ready = !monitor_wait && credit_free && (drained || last_returning || req_bank == current_bank);
  assign issue = req_valid && req_ready;
  assign arm = tab_valid && tab_write && drained && sobol_idle && !block_loading;
  assign drained = outstanding == '0;

  always_ff @(posedge gclk) begin
    if (rst) begin
      outstanding <= '0;
    end else if ((issue || arm) && !input_valid) begin
      outstanding <= outstanding + COUNT_BITS'(1);
    end else if (input_valid && !(issue || arm)) begin
      outstanding <= outstanding - COUNT_BITS'(1);
    end
  end

  // request register, edge 0
  always_ff @(posedge gclk) begin
    if (rst) begin
      xrq_valid <= 1'b0;
    end else begin
      xrq_valid <= issue || arm;
    end
  end

  always_ff @(posedge gclk) begin
    if (arm) begin
      xrq_bank <= tab_wdata[13:11];
      xrq_row <= tab_wdata[10:3];
      xrq_word <= tab_wdata[1:0];
    end else if (issue) begin
      xrq_bank <= req_bank;
      xrq_row <= req_row;
      xrq_word <= req_word;
    end
  end

  always_ff @(posedge gclk) begin
    if (issue || arm) begin
      current_bank <= arm ? tab_wdata[13:11] : req_bank;
    end
  end

  // input register, edge 8
  always_ff @(posedge gclk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= xrs_valid;
    end
  end

  always_ff @(posedge gclk) begin
    input_data <= xrs_data;
  end

  // the monitor's response is not passed on
  assign resp_valid = input_valid && !monitor_wait;
  assign resp_data = input_data;

  // Latency monitor
  // The count is 0 in the cycle the read is in the request register and
  // stops in the cycle its response is in the input register.
  always_ff @(posedge gclk) begin
    if (rst) begin
      monitor_wait <= 1'b0;
      monitor_done <= 1'b0;
      monitor_count <= '0;
      monitor_data <= '0;
    end else if (arm) begin
      monitor_wait <= 1'b1;
      monitor_done <= 1'b0;
      monitor_count <= '0;
    end else if (monitor_wait && input_valid) begin
      monitor_wait <= 1'b0;
      monitor_done <= 1'b1;
      monitor_data <= input_data;
    end else if (monitor_wait && monitor_count != 8'hFF) begin
      monitor_count <= monitor_count + 8'd1;
    end
  end

  // table port: a write arms, address 0 reads the count, 1 the word
  always_ff @(posedge gclk) begin
    if (rst) begin
      tab_done <= 1'b0;
      tab_error <= 1'b0;
    end else begin
      tab_done <= tab_valid;
      tab_error <= tab_valid && tab_write && !arm;
    end
  end

  always_ff @(posedge gclk) begin
    if (tab_valid && !tab_write) begin
      if (tab_addr == 10'd0) begin
        tab_rdata <= {monitor_done, 23'd0, monitor_count};
      end else if (tab_addr == 10'd1) begin
        tab_rdata <= monitor_data;
      end else begin
        tab_rdata <= '0;
      end
    end
  end

endmodule
