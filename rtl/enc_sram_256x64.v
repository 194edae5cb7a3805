module enc_sram_256x64 (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         ce,
  input         we,
  input  [7:0]  addr,
  input  [63:0] wdata,
  output [63:0] rdata
);

  wire gclk;

  // an edge only in the cycle of an access
  enc_memory_clock_gate u_gate (
    .clk     (clk),
    .enable  (ce | ~rst_n),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  fakeram_256x64 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (gclk),
    .ce_in   (ce)
  );

endmodule
