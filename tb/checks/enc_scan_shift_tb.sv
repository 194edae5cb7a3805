`timescale 1ns / 1ps

module enc_scan_shift_tb;

`ifdef ENGINE
  localparam int CHAINS = 8 * 30 + 13;
`else
  localparam int CHAINS = 30;
`endif
  localparam int LONGEST = 1023;
  localparam int WINDOW = 512;
  localparam int CYCLES = LONGEST + WINDOW;

  // scan clock, 10 ns

  logic clk = 1'b0;

  always #5 clk = !clk;

  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

`ifdef ENGINE
  enc_engine dut (
    .clk            (clk),
    .axil_clk       (clk),
    .rst_n          (1'b1),
    .axil_rst_n     (1'b1),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .s_lit_tdata    (256'd0),
    .s_lit_tkeep    (32'd0),
    .s_lit_tlast    (1'b0),
    .s_lit_tvalid   (1'b0),
    .s_lit_tready   (),
    .m_enc_tdata    (),
    .m_enc_tkeep    (),
    .m_enc_tlast    (),
    .m_enc_tvalid   (),
    .m_enc_tready   (1'b0),
    .s_axil_awaddr  (12'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (12'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0)
  );
`else
  enc_slice dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .ctl_slice_id    (3'd0),
    .in_valid        (1'b0),
    .in_last         (1'b0),
    .in_bytes        (5'd0),
    .in_data         (128'd0),
    .in_mode         (2'd0),
    .in_seq          (16'd0),
    .in_credit       (),
    .out_valid       (),
    .out_last        (),
    .out_data        (),
    .out_credit      (1'b0),
    .sts_coder_valid (),
    .sts_idle        (),
    .sts_build       (),
    .sts_coder       ()
  );
`endif

  // one pseudo-random stream per chain, so a swapped chain shows another chain's stream

  function automatic bit stream(int chain, int cycle);
    logic [31:0] mixed;
    mixed = 32'(chain + 1) * 32'h9e3779b9 ^ 32'(cycle) * 32'h85ebca6b;
    mixed = mixed ^ (mixed >> 16);
    mixed = mixed * 32'h7feb352d;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h846ca68b;
    mixed = mixed ^ (mixed >> 16);
    return mixed[0];
  endfunction

  bit sent [CHAINS][CYCLES];
  bit seen [CHAINS][CYCLES];

  // a delay and polarity match when every bit after the delay is the sent bit, inverted or not

  function automatic bit aligned(int chain, int source, int delay, bit inverted);
    for (int cycle = delay; cycle < CYCLES; cycle++)
      if (seen[chain][cycle] != (sent[source][cycle - delay] ^ inverted))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic string polarity_name(int polarity);
    if (polarity != 0)
      return "inverting";
    return "noninverting";
  endfunction

  // expected lengths and polarities

  int expected_length [CHAINS];
  int expected_polarity [CHAINS];
  bit expected_known [CHAINS];
  string expect_path;

  task automatic read_expected(output int problems);
    int file;
    int index;
    int length;
    int polarity;
    problems = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      expected_known[chain] = 1'b0;
    if (!$value$plusargs("expect=%s", expect_path)) begin
      $display("FAIL no +expect=FILE given");
      problems = 1;
      return;
    end
    file = $fopen(expect_path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", expect_path);
      problems = 1;
      return;
    end
    while ($fscanf(file, "%d %d %d\n", index, length, polarity) == 3) begin
      if (index < 0 || index >= CHAINS || expected_known[index]) begin
        $display("FAIL %s: chain %0d out of range or given twice", expect_path, index);
        problems++;
      end else begin
        expected_length[index] = length;
        expected_polarity[index] = polarity;
        expected_known[index] = 1'b1;
      end
    end
    if (!$feof(file)) begin
      $display("FAIL %s: unreadable line", expect_path);
      problems++;
    end
    $fclose(file);
  endtask

  // shift

  initial begin
    int problems;
    int passed;
    int failed;
    int hits;
    int length;
    bit inverted;
    bit stuck;
    bit ok;
    string measured;
    string expected;

    read_expected(problems);
    failed = problems;
    passed = 0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = stream(chain, cycle);
        scan_in[chain] = sent[chain][cycle];
      end
      #4;
      for (int chain = 0; chain < CHAINS; chain++)
        seen[chain][cycle] = scan_out[chain];
    end

    // measure and compare each chain

    for (int chain = 0; chain < CHAINS; chain++) begin
      hits = 0;
      length = -1;
      inverted = 1'b0;
      for (int delay = 0; delay <= LONGEST; delay++)
        for (int polarity = 0; polarity < 2; polarity++)
          if (aligned(chain, chain, delay, 1'(polarity))) begin
            hits++;
            length = delay;
            inverted = 1'(polarity);
          end

      ok = hits == 1 && expected_known[chain] && length == expected_length[chain]
           && int'(inverted) == expected_polarity[chain];
      measured = hits == 1 ? $sformatf("length %0d polarity %s", length, polarity_name(int'(inverted)))
                           : "length none polarity none";
      expected = expected_known[chain]
               ? $sformatf("expected %0d %s", expected_length[chain], polarity_name(expected_polarity[chain]))
               : "expected none";
      $display("chain %0d %s %s %s", chain, measured, expected, ok ? "PASS" : "FAIL");

      // name what arrived instead

      if (!ok) begin
        stuck = 1'b1;
        for (int cycle = LONGEST; cycle < CYCLES; cycle++)
          if (seen[chain][cycle] != seen[chain][CYCLES - 1])
            stuck = 1'b0;
        if (stuck)
          $display("  chain %0d output stuck at %0d", chain, seen[chain][CYCLES - 1]);
        else if (hits > 1)
          $display("  chain %0d matches its own stream at %0d delays", chain, hits);
        else if (hits == 0)
          for (int source = 0; source < CHAINS; source++)
            for (int delay = 0; delay <= LONGEST; delay++)
              for (int polarity = 0; polarity < 2; polarity++)
                if (source != chain && aligned(chain, source, delay, 1'(polarity)))
                  $display("  chain %0d carries the stream of chain %0d, %0d cycles late, %s", chain, source, delay,
                           polarity_name(polarity));
      end

      if (ok)
        passed++;
      else
        failed++;
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
