// 128x64 single-port SRAM; its clock runs only in cycles with ce
module mce_sram_128x64 (
  input  logic clk,
  input  logic test_en,
  input  logic ce,
  input  logic we,
  input  logic [6:0] addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic macro_clk;

  mce_clock_gate u_gate (
    .clk(clk),
    .enable(ce),
    .test_enable(test_en),
    .gclk(macro_clk)
  );

  fakeram7_128x64 u_macro (
    .clk(macro_clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
