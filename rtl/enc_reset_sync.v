module enc_reset_sync (
  input  clk,
  input  pin_rst_n,
  input  test_mode,
  output early_rst_n,
  output rst_n
);

  reg [1:0] sync_q;
  reg [1:0] stage_q;

  // asserted at once, released on the clock
  always @(posedge clk or negedge pin_rst_n) begin
    if (!pin_rst_n)
      sync_q <= 2'b00;
    else
      sync_q <= {sync_q[0], 1'b1};
  end

  // ordinary flops, which bring the assertion onto a clock edge as well
  always @(posedge clk) begin
    stage_q <= {stage_q[0], sync_q[1]};
  end

  // early_rst_n leads rst_n by one cycle for the other clock domain
  assign early_rst_n = test_mode ? pin_rst_n : stage_q[0];
  assign rst_n = test_mode ? pin_rst_n : stage_q[1];

endmodule
