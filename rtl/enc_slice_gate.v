module enc_slice_gate (
  input  clk,
  input  rst_n,
  input  scan_en,
  input  hold,
  input  wake,
  input  slice_idle,
  input  slice_out_valid,
  output gclk
);

  reg enable_q;

  // open through the core reset, because the slice reset needs a running clock
  always @(posedge clk) begin
    if (!rst_n)
      enable_q <= 1'b1;
    else
      enable_q <= hold || wake || !slice_idle || slice_out_valid;
  end

  enc_clock_gate u_gate (
    .clk     (clk),
    .enable  (enable_q),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

endmodule
