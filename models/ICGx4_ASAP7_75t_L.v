module ICGx4_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latched;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched <= ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
