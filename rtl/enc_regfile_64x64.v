module enc_regfile_64x64 (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         ren,
  input  [5:0]  raddr,
  output [63:0] rdata,
  input         wen,
  input  [5:0]  waddr,
  input  [63:0] wdata,
  input  [63:0] wmask
);

  wire gclk;

  // one gate and one net for both clock pins, because a read and a write of the same
  // word on one edge must return the old word at every corner
  enc_memory_clock_gate u_gate (
    .clk     (clk),
    .enable  (ren | wen | ~rst_n),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (gclk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (gclk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask)
  );

endmodule
