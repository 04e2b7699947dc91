// One bank of the direction table behind its crossbar bank port.
// A request from the bkq_ pins is registered (edge 3), read from u_dir (edge 4)
// and its word is selected into the read-data register (edge 5) on the bks_
// pins, so the bank always answers three cycles after its request. The port
// register runs on the free-running clock, so no port reaches the clock
// gate's enable. Table accesses use the cycles that the port leaves free,
// and a word write is a read of its row followed by a write of the merged
// row.
module mce_bank (
  input  logic clk,
  input  logic rst,
  input  logic test_en,
  input  logic bkq_valid,
  input  logic [7:0] bkq_row,
  input  logic [1:0] bkq_word,
  output logic bks_valid,
  output logic [31:0] bks_data,
  input  logic tab_valid,
  input  logic tab_write,
  input  logic [9:0] tab_addr,
  input  logic [31:0] tab_wdata,
  output logic tab_done,
  output logic [31:0] tab_rdata
);

  typedef enum logic [1:0] {
    TABLE_IDLE,
    TABLE_READ,
    TABLE_MERGE
  } table_state_t;

  logic gclk;
  logic port_valid;
  logic [7:0] port_row;
  logic [1:0] port_word;
  logic select_valid;
  logic [1:0] select_word;
  logic [31:0] word_data;
  table_state_t table_state;
  logic table_write;
  logic [7:0] table_row;
  logic [1:0] table_word;
  logic [31:0] table_data;
  logic table_read_issue;
  logic table_write_issue;
  logic table_read_done;
  logic sram_ce;
  logic [127:0] sram_wdata;
  logic [127:0] sram_rdata;

  // clock gate
  mce_clock_gate u_gate (
    .clk(clk),
    .enable(port_valid | select_valid | bks_valid | tab_valid | tab_done | table_state != TABLE_IDLE | rst),
    .test_enable(test_en),
    .gclk(gclk)
  );

  // bank port register, edge 3, on the free-running clock: the gate opens
  // in the cycle after the request, for the word select
  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= bkq_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (bkq_valid) begin
      port_row <= bkq_row;
      port_word <= bkq_word;
    end
  end

  // SRAM access, port first
  assign table_read_issue = table_state == TABLE_READ && !port_valid;
  assign table_write_issue = table_state == TABLE_MERGE && table_write && !port_valid;
  assign table_read_done = table_state == TABLE_MERGE && !table_write;
  assign sram_ce = port_valid | table_read_issue | table_write_issue;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      sram_wdata[32*w +: 32] = table_word == 2'(w) ? table_data : sram_rdata[32*w +: 32];
    end
  end

  // The SRAM has its own gate on ce, so it takes the free-running clock.
  mce_sram_256x128 u_dir (
    .clk(clk),
    .test_en(test_en),
    .ce(sram_ce),
    .we(table_write_issue),
    .addr(port_valid ? port_row : table_row),
    .wdata(sram_wdata),
    .rdata(sram_rdata)
  );

  // word select, edge 4
  always_ff @(posedge gclk) begin
    if (rst) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= port_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (port_valid) begin
      select_word <= port_word;
    end else if (table_read_issue) begin
      select_word <= table_word;
    end
  end

  assign word_data = sram_rdata[32*select_word +: 32];

  // Read-data register, edge 5
  // A table read lands here too, in a cycle without a port response.
  always_ff @(posedge gclk) begin
    if (rst) begin
      bks_valid <= 1'b0;
    end else begin
      bks_valid <= select_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (select_valid || table_read_done) begin
      bks_data <= word_data;
    end
  end

  assign tab_rdata = bks_data;

  // Table access
  // A write whose merge cycle is taken by the port reads its row again.
  always_ff @(posedge gclk) begin
    if (rst) begin
      table_state <= TABLE_IDLE;
      tab_done <= 1'b0;
    end else begin
      tab_done <= 1'b0;
      case (table_state)
        TABLE_IDLE: begin
          if (tab_valid) begin
            table_state <= TABLE_READ;
          end
        end
        TABLE_READ: begin
          if (!port_valid) begin
            table_state <= TABLE_MERGE;
          end
        end
        default: begin
          if (table_read_done || table_write_issue) begin
            table_state <= TABLE_IDLE;
            tab_done <= 1'b1;
          end else begin
            table_state <= TABLE_READ;
          end
        end
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    if (table_state == TABLE_IDLE && tab_valid) begin
      table_write <= tab_write;
      table_row <= tab_addr[9:2];
      table_word <= tab_addr[1:0];
      table_data <= tab_wdata;
    end
  end

endmodule
