module enc_reset_sync (
  input  clk,
  input  pin_rst_n,
  input  test_mode,
  output early_rst_n,
  output rst_n
);

  reg [1:0] sync_q;
  reg [1:0] stage_q;
  wire      functional;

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

  // test mode bypass built from kit cells, so that the reset's only path
  // around the synchronizer is this one select and no other logic
  INVx1_ASAP7_75t_L u_functional (
    .A (test_mode),
    .Y (functional)
  );

  // early_rst_n leads rst_n by one cycle for the other clock domain
  AO22x1_ASAP7_75t_L u_early_select (
    .A1 (test_mode),
    .A2 (pin_rst_n),
    .B1 (functional),
    .B2 (stage_q[0]),
    .Y  (early_rst_n)
  );

  AO22x1_ASAP7_75t_L u_select (
    .A1 (test_mode),
    .A2 (pin_rst_n),
    .B1 (functional),
    .B2 (stage_q[1]),
    .Y  (rst_n)
  );

endmodule
