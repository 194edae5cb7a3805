module enc_memory_clock_gate (
  input  clk,
  input  enable,
  input  scan_en,
  output gclk
);

  // the x1 gate misses the memory clock pin's transition limit at SS
  ICGx4_ASAP7_75t_L u_cell (
    .GCLK (gclk),
    .ENA  (enable),
    .SE   (scan_en),
    .CLK  (clk)
  );

endmodule
