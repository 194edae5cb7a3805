`timescale 1ns / 1ps

module enc_axil_unit_tb;

  localparam [1:0] OKAY = 2'd0;
  localparam [1:0] SLVERR = 2'd2;
  localparam [1:0] DECERR = 2'd3;

  // axil_clk rises with every other rising edge of clk
  logic clk = 1'b0;
  logic axil_clk = 1'b0;

  initial begin
    #1;
    forever begin
      clk = ~clk;
      #1;
    end
  end

  initial begin
    #1;
    forever begin
      axil_clk = ~axil_clk;
      #2;
    end
  end

  logic        rst_pin_n = 1'b0;
  logic        axil_rst_pin_n = 1'b0;
  logic        test_mode = 1'b0;

  logic [11:0] s_axil_awaddr = 12'd0;
  logic        s_axil_awvalid = 1'b0;
  wire         s_axil_awready;
  logic [31:0] s_axil_wdata = 32'd0;
  logic [3:0]  s_axil_wstrb = 4'd0;
  logic        s_axil_wvalid = 1'b0;
  wire         s_axil_wready;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = 12'd0;
  logic        s_axil_arvalid = 1'b0;
  wire         s_axil_arready;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire         s_axil_rvalid;
  logic        s_axil_rready = 1'b0;

  logic [7:0]  slice_idle = 8'h00;
  logic [7:0]  slice_ready = 8'hff;
  logic        engine_idle = 1'b0;
  logic        literal_open = 1'b0;
  logic        block_in = 1'b0;
  logic [5:0]  bytes_in = 6'd0;
  logic        frame_out = 1'b0;
  logic [1:0]  words_out = 2'd0;
  logic [7:0]  coder_valid = 8'd0;
  logic [15:0] coder = 16'd0;
  logic [95:0] build = 96'd0;

  wire         core_rst_n;
  wire         core_early_rst_n;
  wire         axil_rst_n;
  wire         req_toggle;
  wire         req_write;
  wire  [9:0]  req_address;
  wire  [9:0]  req_data;
  wire  [1:0]  req_strobe;
  wire         ack_toggle;
  wire  [1:0]  ack_resp;
  wire  [31:0] ack_data;
  wire  [7:0]  slice_mask;
  wire  [1:0]  coder_mode;

  int checks = 0;
  int failures = 0;

  enc_reset_sync u_core_reset (
    .clk         (clk),
    .pin_rst_n   (rst_pin_n),
    .test_mode   (test_mode),
    .early_rst_n (core_early_rst_n),
    .rst_n       (core_rst_n)
  );

  wire axil_early_unused;

  enc_reset_sync u_axil_reset (
    .clk         (axil_clk),
    .pin_rst_n   (axil_rst_pin_n),
    .test_mode   (test_mode),
    .early_rst_n (axil_early_unused),
    .rst_n       (axil_rst_n)
  );

  enc_axil_port u_port (
    .axil_clk         (axil_clk),
    .axil_rst_n       (axil_rst_n),
    .scan_en          (1'b0),
    .core_early_rst_n (core_early_rst_n),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .req_toggle       (req_toggle),
    .req_write        (req_write),
    .req_address      (req_address),
    .req_data         (req_data),
    .req_strobe       (req_strobe),
    .ack_toggle       (ack_toggle),
    .ack_resp         (ack_resp),
    .ack_data         (ack_data)
  );

  enc_regs #(
    .LANES (2)
  ) u_regs (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .axil_rst_n   (axil_rst_n),
    .scan_en      (1'b0),
    .req_toggle   (req_toggle),
    .req_write    (req_write),
    .req_address  (req_address),
    .req_data     (req_data),
    .req_strobe   (req_strobe),
    .ack_toggle   (ack_toggle),
    .ack_resp     (ack_resp),
    .ack_data     (ack_data),
    .slice_mask   (slice_mask),
    .coder_mode   (coder_mode),
    .slice_idle   (slice_idle),
    .slice_ready  (slice_ready),
    .engine_idle  (engine_idle),
    .literal_open (literal_open),
    .block_in     (block_in),
    .bytes_in     (bytes_in),
    .frame_out    (frame_out),
    .words_out    (words_out),
    .coder_valid  (coder_valid),
    .coder        (coder),
    .build        (build)
  );

  task automatic fail(input string message);
    failures++;
    $display("FAIL %0t: %s", $time, message);
  endtask

  task automatic expect_equal(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    checks++;
    if (seen !== wanted)
      fail($sformatf("%s: 0x%08x, expected 0x%08x", what, seen, wanted));
  endtask

  // monitors

  // a handshake may not complete on an edge after one at which the core logic
  // was in reset, checked on core falling edges with the values that the next
  // rising edge takes
  logic core_reset_sampled = 1'b1;
  logic axil_reset_sampled = 1'b1;
  logic axil_reset_at_edge = 1'b1;
  int   handshakes = 0;
  int   write_handshakes = 0;
  int   executions = 0;

  always @(negedge clk) begin
    if (!axil_clk) begin
      if ((s_axil_awvalid && s_axil_awready) || (s_axil_wvalid && s_axil_wready) || (s_axil_arvalid && s_axil_arready)) begin
        checks++;
        if (!core_reset_sampled)
          fail("AXI4-Lite handshake while the core reset is applied");
        if (!axil_reset_at_edge)
          fail("AXI4-Lite handshake while the AXI4-Lite reset is applied");
        handshakes++;
        if (s_axil_awvalid && s_axil_awready)
          write_handshakes++;
      end
      if (!axil_reset_at_edge && (s_axil_bvalid || s_axil_rvalid || s_axil_awready || s_axil_wready || s_axil_arready))
        fail("AXI4-Lite ready or valid high during its reset");
    end
    core_reset_sampled = core_rst_n;
  end

  always @(negedge axil_clk) begin
    axil_reset_at_edge = axil_reset_sampled;
    axil_reset_sampled = axil_rst_n;
  end

  always @(posedge clk) begin
    if (u_regs.execute)
      executions++;
  end

  // four-state: no unknown handshake output once the AXI4-Lite reset is released
  always @(negedge axil_clk) begin
    if (axil_rst_n === 1'b1) begin
      if ($isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid, s_axil_bresp, s_axil_rresp}))
        fail("unknown AXI4-Lite control output after reset");
    end
  end

  // reset pins

  // the reset reaches the logic at the third edge after the pin falls and
  // leaves it at the fourth edge after the pin rises
  task automatic check_reset_timing(input bit core);
    int edges;
    begin
      if (core)
        @(negedge clk);
      else
        @(negedge axil_clk);
      #0.3;
      if (core)
        rst_pin_n = 1'b0;
      else
        axil_rst_pin_n = 1'b0;
      for (edges = 1; edges <= 3; edges++) begin
        if (core)
          @(negedge clk);
        else
          @(negedge axil_clk);
        checks++;
        if ((core ? core_rst_n : axil_rst_n) !== (edges < 2))
          fail($sformatf("%s reset after falling edge %0d", core ? "core" : "AXI4-Lite", edges));
      end
      if (core)
        rst_pin_n = 1'b1;
      else
        axil_rst_pin_n = 1'b1;
      for (edges = 1; edges <= 5; edges++) begin
        if (core)
          @(negedge clk);
        else
          @(negedge axil_clk);
        checks++;
        if ((core ? core_rst_n : axil_rst_n) !== (edges >= 4))
          fail($sformatf("%s reset after rising edge %0d", core ? "core" : "AXI4-Lite", edges));
      end
    end
  endtask

  // AXI4-Lite master; values change on falling edges

  task automatic issue_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    begin
      s_axil_awaddr = address;
      s_axil_awvalid = 1'b1;
      s_axil_wdata = data;
      s_axil_wstrb = strobe;
      s_axil_wvalid = 1'b1;
    end
  endtask

  task automatic wait_write_taken(output bit taken);
    int cycles;
    begin
      taken = 1'b0;
      cycles = 0;
      while ((s_axil_awvalid || s_axil_wvalid) && cycles < 200) begin
        if (s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready)
          taken = 1'b1;
        @(negedge axil_clk);
        if (taken) begin
          s_axil_awvalid = 1'b0;
          s_axil_wvalid = 1'b0;
        end
        cycles++;
      end
      if (!taken)
        fail("write address and data not taken");
    end
  endtask

  task automatic wait_write_response(output logic [1:0] resp);
    int cycles;
    begin
      s_axil_bready = 1'b1;
      @(negedge axil_clk);
      cycles = 0;
      while (!s_axil_bvalid && cycles < 200) begin
        @(negedge axil_clk);
        cycles++;
      end
      resp = s_axil_bresp;
      checks++;
      if (!s_axil_bvalid)
        fail("no write response");
      @(negedge axil_clk);
      s_axil_bready = 1'b0;
    end
  endtask

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, output logic [1:0] resp);
    bit taken;
    begin
      @(negedge axil_clk);
      issue_write(address, data, strobe);
      wait_write_taken(taken);
      wait_write_response(resp);
    end
  endtask

  task automatic issue_read(input logic [11:0] address);
    begin
      s_axil_araddr = address;
      s_axil_arvalid = 1'b1;
    end
  endtask

  task automatic wait_read_taken(output bit taken);
    int cycles;
    begin
      taken = 1'b0;
      cycles = 0;
      while (s_axil_arvalid && cycles < 200) begin
        if (s_axil_arready)
          taken = 1'b1;
        @(negedge axil_clk);
        if (taken)
          s_axil_arvalid = 1'b0;
        cycles++;
      end
      if (!taken)
        fail("read address not taken");
    end
  endtask

  task automatic wait_read_response(output logic [31:0] data, output logic [1:0] resp);
    int cycles;
    begin
      s_axil_rready = 1'b1;
      @(negedge axil_clk);
      cycles = 0;
      while (!s_axil_rvalid && cycles < 200) begin
        @(negedge axil_clk);
        cycles++;
      end
      data = s_axil_rdata;
      resp = s_axil_rresp;
      checks++;
      if (!s_axil_rvalid)
        fail("no read response");
      @(negedge axil_clk);
      s_axil_rready = 1'b0;
    end
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp);
    bit taken;
    begin
      @(negedge axil_clk);
      issue_read(address);
      wait_read_taken(taken);
      wait_read_response(data, resp);
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] wanted, input logic [1:0] wanted_resp);
    logic [31:0] data;
    logic [1:0]  resp;
    begin
      axil_read(address, data, resp);
      expect_equal($sformatf("read 0x%03x", address), data, wanted);
      expect_equal($sformatf("read 0x%03x response", address), {30'd0, resp}, {30'd0, wanted_resp});
    end
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input logic [1:0] wanted_resp);
    logic [1:0] resp;
    begin
      axil_write(address, data, strobe, resp);
      expect_equal($sformatf("write 0x%03x response", address), {30'd0, resp}, {30'd0, wanted_resp});
    end
  endtask

  // counter stimulus, driven on falling edges of clk

  longint expected_blocks = 0;
  longint expected_bytes = 0;
  longint expected_frames = 0;
  longint expected_words = 0;
  longint expected_coder [4] = '{0, 0, 0, 0};
  int     expected_build = 0;

  task automatic clear_expected();
    begin
      expected_blocks = 0;
      expected_bytes = 0;
      expected_frames = 0;
      expected_words = 0;
      expected_coder = '{0, 0, 0, 0};
      expected_build = 0;
    end
  endtask

  task automatic drive_events(input int cycles);
    int cycle;
    int slice;
    int value;
    begin
      for (cycle = 0; cycle < cycles; cycle++) begin
        @(negedge clk);
        block_in = ($urandom % 4) == 0;
        bytes_in = ($urandom % 3 == 0) ? 6'($urandom % 33) : 6'd0;
        frame_out = ($urandom % 5) == 0;
        words_out = 2'($urandom % 3);
        coder_valid = 8'd0;
        if ($urandom % 6 == 0) begin
          coder_valid = 8'($urandom);
          slice_ready = 8'($urandom) | 8'h0f;
          for (slice = 0; slice < 8; slice++) begin
            coder[2*slice +: 2] = 2'($urandom);
            value = $urandom % 4096;
            build[12*slice +: 12] = 12'(value);
          end
        end
        expected_blocks += block_in;
        expected_bytes += bytes_in;
        expected_frames += frame_out;
        expected_words += words_out;
        for (slice = 0; slice < 8; slice++) begin
          if (coder_valid[slice] && slice_ready[slice]) begin
            expected_coder[coder[2*slice +: 2]]++;
            if (build[12*slice +: 12] > expected_build)
              expected_build = build[12*slice +: 12];
          end
        end
      end
      @(negedge clk);
      block_in = 1'b0;
      bytes_in = 6'd0;
      frame_out = 1'b0;
      words_out = 2'd0;
      coder_valid = 8'd0;
      slice_ready = 8'hff;
      repeat (6) @(negedge clk);
    end
  endtask

  task automatic expect_counters(input string when);
    begin
      expect_read(12'h020, 32'(expected_blocks), OKAY);
      expect_read(12'h024, 32'(expected_frames), OKAY);
      expect_read(12'h028, 32'(expected_bytes), OKAY);
      expect_read(12'h02c, 32'(expected_words), OKAY);
      expect_read(12'h030, 32'(expected_coder[0]), OKAY);
      expect_read(12'h034, 32'(expected_coder[1]), OKAY);
      expect_read(12'h038, 32'(expected_coder[2]), OKAY);
      expect_read(12'h03c, 32'(expected_coder[3]), OKAY);
      expect_read(12'h040, 32'(expected_build), OKAY);
      $display("counters checked %s", when);
    end
  endtask

  // tests

  task automatic test_register_map();
    begin
      slice_idle = 8'ha5;
      engine_idle = 1'b1;
      literal_open = 1'b1;
      expect_read(12'h000, 32'h454e4301, OKAY);
      expect_read(12'h004, 32'h00000028, OKAY);
      expect_read(12'h008, 32'h000000ff, OKAY);
      expect_read(12'h00c, 32'h000003a5, OKAY);
      expect_read(12'h010, 32'h00000000, OKAY);
      expect_read(12'h00b, 32'h000000ff, OKAY);
      expect_read(12'h014, 32'h00000000, DECERR);
      expect_read(12'h018, 32'h00000000, DECERR);
      expect_read(12'h01c, 32'h00000000, DECERR);
      expect_read(12'h044, 32'h00000000, OKAY);
      expect_read(12'h048, 32'h00000000, DECERR);
      expect_read(12'h800, 32'h00000000, DECERR);
      expect_read(12'hffc, 32'h00000000, DECERR);
      slice_idle = 8'h00;
      engine_idle = 1'b0;
      literal_open = 1'b0;
      expect_read(12'h00c, 32'h00000000, OKAY);

      expect_write(12'h008, 32'hffff_fe55, 4'b0001, OKAY);
      expect_read(12'h008, 32'h00000055, OKAY);
      expect_write(12'h008, 32'hffff_fe00, 4'b0010, OKAY);
      expect_read(12'h008, 32'h00000255, OKAY);
      expect_write(12'h008, 32'h0000_01c3, 4'b1111, OKAY);
      expect_read(12'h008, 32'h000001c3, OKAY);
      expect_write(12'h008, 32'h0000_0000, 4'b1100, OKAY);
      expect_read(12'h008, 32'h000001c3, OKAY);
      checks++;
      if (slice_mask !== 8'hc3 || coder_mode !== 2'd1)
        fail("CTRL fields at the register outputs");
      expect_write(12'h000, 32'h1234_5678, 4'b1111, OKAY);
      expect_read(12'h000, 32'h454e4301, OKAY);
      expect_write(12'h020, 32'h1234_5678, 4'b1111, OKAY);
      expect_read(12'h020, 32'h00000000, OKAY);
      expect_write(12'h014, 32'h1234_5678, 4'b1111, DECERR);
      expect_write(12'h400, 32'h1234_5678, 4'b1111, DECERR);
      expect_read(12'h008, 32'h000001c3, OKAY);
      $display("register map checked");
    end
  endtask

  task automatic test_write_and_read_together();
    logic [1:0]  write_resp;
    logic [1:0]  read_resp;
    logic [31:0] read_data;
    bit          write_taken;
    bit          read_taken;
    int          cycles;
    int          write_done_at;
    int          read_done_at;
    begin
      @(negedge axil_clk);
      issue_write(12'h008, 32'h0000_0299, 4'b0011);
      issue_read(12'h008);
      write_taken = 1'b0;
      read_taken = 1'b0;
      write_done_at = -1;
      read_done_at = -1;
      s_axil_bready = 1'b1;
      s_axil_rready = 1'b1;
      cycles = 0;
      while ((write_done_at < 0 || read_done_at < 0) && cycles < 200) begin
        if (s_axil_bvalid && write_done_at < 0) begin
          write_done_at = cycles;
          write_resp = s_axil_bresp;
        end
        if (s_axil_rvalid && read_done_at < 0) begin
          read_done_at = cycles;
          read_resp = s_axil_rresp;
          read_data = s_axil_rdata;
        end
        if (s_axil_awvalid && s_axil_awready)
          write_taken = 1'b1;
        if (s_axil_arvalid && s_axil_arready) begin
          read_taken = 1'b1;
          checks++;
          if (!write_taken && s_axil_awvalid)
            fail("read taken before a write offered in the same cycle");
        end
        @(negedge axil_clk);
        if (write_taken) begin
          s_axil_awvalid = 1'b0;
          s_axil_wvalid = 1'b0;
        end
        if (read_taken)
          s_axil_arvalid = 1'b0;
        cycles++;
      end
      s_axil_bready = 1'b0;
      s_axil_rready = 1'b0;
      checks++;
      if (write_done_at < 0 || read_done_at < 0)
        fail("write and read offered together did not both complete");
      expect_equal("together: write response", {30'd0, write_resp}, {30'd0, OKAY});
      expect_equal("together: read response", {30'd0, read_resp}, {30'd0, OKAY});
      expect_equal("together: read returns the written value", read_data, 32'h00000299);
      $display("write and read together checked");
    end
  endtask

  task automatic test_counters();
    int cycles;
    bit seen_zero;
    begin
      drive_events(400);
      expect_counters("after traffic");

      expect_write(12'h010, 32'h0000_0000, 4'b1111, OKAY);
      expect_counters("after a write of 0 to COUNT_CLEAR");

      expect_write(12'h010, 32'h0000_0001, 4'b1111, OKAY);
      clear_expected();
      expect_counters("after COUNT_CLEAR");
      expect_read(12'h010, 32'h00000000, OKAY);

      // a clear in a cycle with a count leaves zero
      fork
        begin
          cycles = 0;
          seen_zero = 1'b0;
          block_in = 1'b1;
          frame_out = 1'b1;
          bytes_in = 6'd32;
          words_out = 2'd2;
          while (cycles < 400 && !seen_zero) begin
            @(posedge clk);
            if (u_regs.clear_q) begin
              checks++;
              if (!(block_in && frame_out))
                fail("clear test without a count in the same cycle");
              @(negedge clk);
              expect_equal("BLOCKS_IN after clear with count", u_regs.blocks_in_q, 32'd0);
              expect_equal("FRAMES_OUT after clear with count", u_regs.frames_out_q, 32'd0);
              expect_equal("BYTES_IN after clear with count", u_regs.bytes_in_q, 32'd0);
              expect_equal("WORDS_OUT after clear with count", u_regs.words_out_q, 32'd0);
              seen_zero = 1'b1;
            end
            cycles++;
          end
          @(negedge clk);
          block_in = 1'b0;
          frame_out = 1'b0;
          bytes_in = 6'd0;
          words_out = 2'd0;
          checks++;
          if (!seen_zero)
            fail("COUNT_CLEAR never reached the counters");
        end
        begin
          repeat (10) @(negedge axil_clk);
          expect_write(12'h010, 32'h0000_0001, 4'b0001, OKAY);
        end
      join
      repeat (4) @(negedge clk);
      expect_equal("BLOCKS_IN counts again after the clear", u_regs.blocks_in_q, u_regs.frames_out_q);
      checks++;
      if (u_regs.blocks_in_q == 32'd0)
        fail("counting did not resume after the clear");
      expect_write(12'h010, 32'h0000_0001, 4'b0001, OKAY);
      clear_expected();
      $display("counters checked");
    end
  endtask

  // core reset pin falls at 'offset' core cycles after a request is issued
  task automatic core_reset_during(input bit write, input int offset, output logic [1:0] resp, output logic [31:0] data);
    bit taken;
    begin
      @(negedge axil_clk);
      if (write)
        issue_write(12'h008, 32'h0000_0133, 4'b0011);
      else
        issue_read(12'h008);
      fork
        begin
          repeat (offset) @(negedge clk);
          #0.3;
          rst_pin_n = 1'b0;
          repeat (6) @(negedge clk);
          rst_pin_n = 1'b1;
        end
        begin
          if (write) begin
            wait_write_taken(taken);
            wait_write_response(resp);
            data = 32'd0;
          end else begin
            wait_read_taken(taken);
            wait_read_response(data, resp);
          end
        end
      join
      repeat (12) @(negedge clk);
    end
  endtask

  task automatic test_core_reset();
    logic [1:0]  resp;
    logic [31:0] data;
    int          offset;
    int          cut_short;
    bit          taken;
    begin
      check_reset_timing(1'b1);
      repeat (4) @(negedge axil_clk);

      // counters clear with the core reset
      drive_events(200);
      expect_counters("before a core reset");
      rst_pin_n = 1'b0;
      repeat (6) @(negedge clk);
      rst_pin_n = 1'b1;
      repeat (12) @(negedge clk);
      clear_expected();
      expect_counters("after a core reset");

      // a request in flight answers OKAY if it ran, else SLVERR with zero data
      cut_short = 0;
      for (offset = 0; offset < 14; offset++) begin
        expect_write(12'h008, 32'h0000_0055, 4'b0011, OKAY);
        core_reset_during(1'b0, offset, resp, data);
        checks++;
        if (resp == SLVERR) begin
          cut_short++;
          expect_equal("SLVERR read data", data, 32'd0);
        end else if (resp == OKAY) begin
          checks++;
          if (data !== 32'h00000055 && data !== 32'h000000ff)
            fail($sformatf("read around the core reset returned 0x%08x", data));
        end else begin
          fail($sformatf("read during core reset answered %0d", resp));
        end
        expect_read(12'h008, 32'h000000ff, OKAY);
      end
      checks++;
      if (cut_short == 0)
        fail("no read was cut short by the core reset");
      $display("core reset during reads: %0d of 14 answered SLVERR", cut_short);

      cut_short = 0;
      for (offset = 0; offset < 14; offset++) begin
        core_reset_during(1'b1, offset, resp, data);
        checks++;
        if (resp == SLVERR) begin
          cut_short++;
          expect_read(12'h008, 32'h000000ff, OKAY);
        end else if (resp == OKAY) begin
          axil_read(12'h008, data, resp);
          checks++;
          if (data !== 32'h000000ff && data !== 32'h00000133)
            fail($sformatf("CTRL 0x%08x after a write around the core reset", data));
          expect_write(12'h008, 32'h0000_00ff, 4'b0011, OKAY);
        end else begin
          fail($sformatf("write during core reset answered %0d", resp));
        end
      end
      checks++;
      if (cut_short == 0)
        fail("no write was cut short by the core reset");
      $display("core reset during writes: %0d of 14 answered SLVERR", cut_short);

      // a response already valid is held through the core reset
      expect_write(12'h008, 32'h0000_0021, 4'b0011, OKAY);
      @(negedge axil_clk);
      issue_read(12'h008);
      wait_read_taken(taken);
      repeat (10) @(negedge axil_clk);
      checks++;
      if (!s_axil_rvalid)
        fail("read response not waiting");
      rst_pin_n = 1'b0;
      repeat (12) @(negedge clk);
      checks++;
      if (!s_axil_rvalid || s_axil_rresp !== OKAY || s_axil_rdata !== 32'h00000021)
        fail("waiting read response changed by the core reset");
      wait_read_response(data, resp);
      expect_equal("held response data", data, 32'h00000021);

      // first access in the first cycle after the core reset ends
      rst_pin_n = 1'b1;
      wait (core_rst_n === 1'b1);
      @(negedge axil_clk);
      issue_read(12'h000);
      wait_read_taken(taken);
      wait_read_response(data, resp);
      expect_equal("first read after the core reset", data, 32'h454e4301);
      expect_equal("first read after the core reset, response", {30'd0, resp}, {30'd0, OKAY});
      rst_pin_n = 1'b0;
      repeat (6) @(negedge clk);
      rst_pin_n = 1'b1;
      wait (core_rst_n === 1'b1);
      @(negedge axil_clk);
      issue_write(12'h008, 32'h0000_0312, 4'b0011);
      wait_write_taken(taken);
      wait_write_response(resp);
      expect_equal("first write after the core reset, response", {30'd0, resp}, {30'd0, OKAY});
      expect_read(12'h008, 32'h00000312, OKAY);
      $display("core reset checked");
    end
  endtask

  // core reset around one slice report

  localparam int REPORT_FIRST = -3;
  localparam int REPORT_LAST = 6;

  string coder_counters [4] = '{"FRAMES_RAW", "FRAMES_HUFFMAN", "FRAMES_RANS", "FRAMES_SINGLE"};

  task automatic expect_register(input string name, input logic [11:0] address, input logic [31:0] wanted,
                                 input string where);
    logic [31:0] data;
    logic [1:0]  resp;
    begin
      axil_read(address, data, resp);
      expect_equal({name, " after ", where}, data, wanted);
      expect_equal({name, " response after ", where}, {30'd0, resp}, {30'd0, OKAY});
    end
  endtask

  // the report is driven after falling edge 0 of clk and taken by the next
  // rising edge; the pin falls just after falling edge 'offset', so the reset
  // first acts at rising edge offset + 3
  task automatic report_around_core_reset(input int slice, input int offset, input bit reset,
                                          input logic [1:0] kind, input logic [11:0] length);
    int    cycle;
    int    first;
    int    last;
    int    counter;
    bit    applied;
    string where;
    begin
      first = (reset && offset < 0) ? offset : 0;
      last = reset ? offset + 6 : 8;
      if (last < 1)
        last = 1;
      applied = 1'b0;
      for (cycle = first; cycle <= last; cycle++) begin
        @(negedge clk);
        if (!core_rst_n)
          applied = 1'b1;
        if (cycle == 0) begin
          coder_valid[slice] = 1'b1;
          coder[2*slice +: 2] = kind;
          build[12*slice +: 12] = length;
        end
        if (cycle == 1) begin
          coder_valid = 8'd0;
          coder = 16'd0;
          build = 96'd0;
        end
        if (reset && cycle == offset) begin
          #0.3;
          rst_pin_n = 1'b0;
        end
        if (reset && cycle == offset + 6)
          rst_pin_n = 1'b1;
      end
      wait (core_rst_n === 1'b1);
      repeat (4) @(negedge clk);

      if (reset) begin
        where = $sformatf("a core reset at offset %0d from a report of slice %0d", offset, slice);
        checks++;
        if (!applied)
          fail({"no core reset in ", where});
      end else begin
        where = $sformatf("a report of slice %0d without a core reset", slice);
      end
      expect_register("BUILD_MAX", 12'h040, reset ? 32'd0 : {20'd0, length}, where);
      for (counter = 0; counter < 4; counter++)
        expect_register(coder_counters[counter], 12'h030 + 12'(4*counter),
                        (!reset && 2'(counter) == kind) ? 32'd1 : 32'd0, where);
      expect_register("ID", 12'h000, 32'h454e4301, where);
    end
  endtask

  task automatic test_core_reset_after_report();
    int          slice;
    int          offset;
    logic [11:0] length;
    begin
      for (slice = 0; slice < 8; slice++) begin
        for (offset = REPORT_FIRST; offset <= REPORT_LAST; offset++) begin
          length = 12'(256*slice + 16*(offset - REPORT_FIRST) + 1);
          report_around_core_reset(slice, offset, 1'b1, 2'(slice + offset), length);
        end

        // control without a reset
        report_around_core_reset(slice, 0, 1'b0, 2'(slice), 12'(256*slice + 255));
      end
      expect_write(12'h010, 32'h0000_0001, 4'b1111, OKAY);
      clear_expected();
      $display("core reset around a slice report checked at offsets %0d to %0d", REPORT_FIRST, REPORT_LAST);
    end
  endtask

  task automatic test_axil_reset();
    logic [1:0]  resp;
    logic [31:0] data;
    bit          taken;
    int          offset;
    int          reads_started;
    int          executed_before;
    int          handshakes_before;
    begin
      check_reset_timing(1'b0);
      repeat (4) @(negedge axil_clk);

      // the core keeps its state
      expect_write(12'h008, 32'h0000_0177, 4'b0011, OKAY);
      drive_events(100);
      axil_rst_pin_n = 1'b0;
      repeat (5) @(negedge axil_clk);
      axil_rst_pin_n = 1'b1;
      repeat (5) @(negedge axil_clk);
      expect_read(12'h008, 32'h00000177, OKAY);
      expect_counters("after the AXI4-Lite reset");

      // a write accepted in full before the pin falls takes effect, unanswered
      for (offset = 0; offset < 6; offset++) begin
        expect_write(12'h008, 32'h0000_0000, 4'b0011, OKAY);
        @(negedge axil_clk);
        issue_write(12'h008, 32'h0000_0100 + offset, 4'b0011);
        wait_write_taken(taken);
        repeat (offset) @(negedge clk);
        #0.3;
        axil_rst_pin_n = 1'b0;
        repeat (8) @(negedge axil_clk);
        checks++;
        if (s_axil_bvalid)
          fail("write response sent through the AXI4-Lite reset");
        axil_rst_pin_n = 1'b1;
        repeat (6) @(negedge axil_clk);
        checks++;
        if (s_axil_bvalid)
          fail("write response sent after the AXI4-Lite reset");
        expect_read(12'h008, 32'h00000100 + offset, OKAY);
      end

      // the pin falls at every phase of a request, and the core never executes
      // more requests than were handed over
      for (offset = 0; offset < 12; offset++) begin
        executed_before = executions;
        handshakes_before = handshakes;
        @(negedge axil_clk);
        if (offset % 2)
          issue_read(12'h024);
        else
          issue_write(12'h008, 32'h0000_0040 + offset, 4'b0011);
        repeat (offset) @(negedge clk);
        #0.3;
        axil_rst_pin_n = 1'b0;
        repeat (3) @(negedge axil_clk);
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_arvalid = 1'b0;
        repeat (3) @(negedge axil_clk);
        axil_rst_pin_n = 1'b1;
        repeat (8) @(negedge axil_clk);
        checks++;
        if (executions - executed_before > handshakes - handshakes_before)
          fail($sformatf("spurious request executed after the AXI4-Lite reset at offset %0d", offset));
        checks++;
        if (s_axil_bvalid || s_axil_rvalid)
          fail("response left over from before the AXI4-Lite reset");
        reads_started = executions;
        expect_read(12'h000, 32'h454e4301, OKAY);
        expect_equal("one execution for one read", 32'(executions - reads_started), 32'd1);
      end

      // first access in the first cycle after the reset ends
      axil_rst_pin_n = 1'b0;
      repeat (4) @(negedge axil_clk);
      axil_rst_pin_n = 1'b1;
      wait (axil_rst_n === 1'b1);
      @(negedge axil_clk);
      issue_write(12'h008, 32'h0000_0166, 4'b0011);
      wait_write_taken(taken);
      wait_write_response(resp);
      expect_equal("first write after the AXI4-Lite reset", {30'd0, resp}, {30'd0, OKAY});
      axil_rst_pin_n = 1'b0;
      repeat (4) @(negedge axil_clk);
      axil_rst_pin_n = 1'b1;
      wait (axil_rst_n === 1'b1);
      @(negedge axil_clk);
      issue_read(12'h008);
      wait_read_taken(taken);
      wait_read_response(data, resp);
      expect_equal("first read after the AXI4-Lite reset", data, 32'h00000166);
      $display("AXI4-Lite reset checked");
    end
  endtask

  task automatic test_both_resets();
    logic [31:0] data;
    logic [1:0]  resp;
    bit          taken;
    begin
      @(negedge axil_clk);
      issue_write(12'h008, 32'h0000_0011, 4'b0011);
      wait_write_taken(taken);
      rst_pin_n = 1'b0;
      axil_rst_pin_n = 1'b0;
      repeat (10) @(negedge axil_clk);
      rst_pin_n = 1'b1;
      axil_rst_pin_n = 1'b1;
      repeat (10) @(negedge axil_clk);
      checks++;
      if (s_axil_bvalid)
        fail("response after both resets");
      axil_read(12'h008, data, resp);
      expect_equal("CTRL after both resets", data, 32'h000000ff);
      $display("both resets checked");
    end
  endtask

  // requests dropped with the AXI4-Lite reset

  int response_cycles = 0;

  always @(negedge clk) begin
    if (s_axil_bvalid === 1'b1 || s_axil_rvalid === 1'b1)
      response_cycles++;
  end

  // the master drops its valids as the pin falls, after the edge that raised a
  // ready and before the next one; with late set it first waits for the
  // falling edge of axil_clk
  task automatic drop_with_axil_reset(input bit write, input logic [11:0] address, input logic [31:0] value,
                                      input bit late, output int responses);
    int cycles;
    int responses_before;
    int handshakes_before;
    bit ready_seen;
    begin
      @(negedge axil_clk);
      #0.3;
      responses_before = response_cycles;
      handshakes_before = handshakes;
      if (write)
        issue_write(address, value, 4'b1111);
      else
        issue_read(address);
      ready_seen = 1'b0;
      for (cycles = 0; cycles < 200; cycles++) begin
        if (write ? (s_axil_awready || s_axil_wready) : s_axil_arready)
          ready_seen = 1'b1;
        if (ready_seen && (!late || !axil_clk))
          break;
        @(posedge clk);
        #0.3;
      end
      checks++;
      if (!ready_seen)
        fail($sformatf("no ready for the request to 0x%03x", address));

      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_arvalid = 1'b0;
      axil_rst_pin_n = 1'b0;
      repeat (6) @(negedge axil_clk);
      axil_rst_pin_n = 1'b1;
      wait (axil_rst_n === 1'b1);
      repeat (8) @(negedge axil_clk);
      responses = response_cycles - responses_before;
      expect_equal($sformatf("handshakes of the dropped request to 0x%03x", address),
                   32'(handshakes - handshakes_before), 32'd0);
    end
  endtask

  task automatic test_axil_reset_drop();
    int responses;
    int late;
    begin
      for (late = 0; late < 2; late++) begin
        expect_write(12'h008, 32'h0000_020d, 4'b1111, OKAY);
        expect_read(12'h008, 32'h0000020d, OKAY);
        drop_with_axil_reset(1'b1, 12'h008, 32'h0000_005e, late[0], responses);
        expect_equal("cycles with a response after a dropped CTRL write", 32'(responses), 32'd0);
        expect_read(12'h008, 32'h0000020d, OKAY);

        expect_write(12'h010, 32'h0000_0001, 4'b1111, OKAY);
        clear_expected();
        drive_events(100);
        drop_with_axil_reset(1'b1, 12'h010, 32'h0000_0001, late[0], responses);
        expect_equal("cycles with a response after a dropped COUNT_CLEAR write", 32'(responses), 32'd0);
        expect_counters("after a dropped COUNT_CLEAR write");

        // a late answer to the dropped read would return ID in place of CTRL
        expect_write(12'h008, 32'h0000_020d, 4'b1111, OKAY);
        drop_with_axil_reset(1'b0, 12'h000, 32'd0, late[0], responses);
        expect_equal("cycles with a response after a dropped read", 32'(responses), 32'd0);
        expect_read(12'h008, 32'h0000020d, OKAY);
      end
      $display("requests dropped with the AXI4-Lite reset checked");
    end
  endtask

  // short core reset pulses across one request

  typedef enum int {PROBE_ID, PROBE_HOLE, PROBE_CTRL} probe_kind;

  localparam int PROBE_ISSUE = 11;

  function automatic string probe_name(input probe_kind kind);
    case (kind)
      PROBE_ID:   return "read of ID";
      PROBE_HOLE: return "read of 0x014";
      default:    return "write of CTRL";
    endcase
  endfunction

  function automatic string pulse_name(input int width);
    if (width == 0)
      return "core reset pulse between two edges";
    if (width == 1)
      return "one-cycle core reset pulse";
    return $sformatf("core reset pulse of %0d cycles", width);
  endfunction

  // core edges count from an AXI4-Lite edge, so the even ones are AXI4-Lite
  // edges too; the request is presented after edge 11, the pin falls just after
  // edge 11 + offset and rises after 'width' more edges, or before the next
  // edge for width 0, and the results name the edge that takes each value
  task automatic pulse_across_request(input probe_kind kind, input int offset, input int width,
                                      output logic [1:0] resp, output logic [31:0] data,
                                      output int taken_at, output int answered_at,
                                      output int reset_first, output int reset_last);
    int cycle;
    int start;
    int address_at;
    int data_at;
    bit write;
    begin
      write = kind == PROBE_CTRL;
      start = PROBE_ISSUE + offset;
      resp = 2'bxx;
      data = 32'hxxxx_xxxx;
      taken_at = -1;
      answered_at = -1;
      reset_first = -1;
      reset_last = -1;
      address_at = -1;
      data_at = -1;
      s_axil_bready = 1'b1;
      s_axil_rready = 1'b1;
      @(posedge axil_clk);
      #0.3;
      for (cycle = 1; cycle < 400; cycle++) begin
        @(posedge clk);
        #0.3;
        if (address_at == cycle) begin
          s_axil_awvalid = 1'b0;
          s_axil_arvalid = 1'b0;
        end
        if (data_at == cycle)
          s_axil_wvalid = 1'b0;
        if (cycle == PROBE_ISSUE) begin
          case (kind)
            PROBE_ID:   issue_read(12'h000);
            PROBE_HOLE: issue_read(12'h014);
            default:    issue_write(12'h008, 32'h0000_0133, 4'b1111);
          endcase
        end
        if (cycle == start) begin
          rst_pin_n = 1'b0;
          if (width == 0) begin
            #1.0;
            rst_pin_n = 1'b1;
          end
        end
        if (width > 0 && cycle == start + width)
          rst_pin_n = 1'b1;
        #0.2;

        // values that the next edge takes
        if (!core_rst_n) begin
          if (reset_first < 0)
            reset_first = cycle + 1;
          reset_last = cycle + 1;
        end
        if (!axil_clk) begin
          if (write) begin
            if (s_axil_awvalid && s_axil_awready)
              address_at = cycle + 1;
            if (s_axil_wvalid && s_axil_wready)
              data_at = cycle + 1;
            if (address_at > 0 && data_at > 0 && taken_at < 0)
              taken_at = address_at > data_at ? address_at : data_at;
          end else if (s_axil_arvalid && s_axil_arready) begin
            address_at = cycle + 1;
            taken_at = cycle + 1;
          end
          if (s_axil_bvalid || s_axil_rvalid) begin
            checks++;
            if (answered_at > 0)
              fail($sformatf("second response with a %s at offset %0d", pulse_name(width), offset));
            else if (taken_at < 0 || taken_at > cycle)
              fail($sformatf("response before the request was taken, %s at offset %0d", pulse_name(width), offset));
            else begin
              answered_at = cycle + 1;
              resp = write ? s_axil_bresp : s_axil_rresp;
              data = write ? 32'd0 : s_axil_rdata;
            end
          end
        end
        if (answered_at > 0 && cycle > answered_at + 8 && cycle > start + width + 10)
          break;
      end
      s_axil_bready = 1'b0;
      s_axil_rready = 1'b0;
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_arvalid = 1'b0;
      rst_pin_n = 1'b1;
      checks++;
      if (answered_at < 0)
        fail($sformatf("no response with a %s at offset %0d", pulse_name(width), offset));
    end
  endtask

  task automatic check_pulse_across_request(input probe_kind kind, input int offset, input int width,
                                            inout int cut_short);
    logic [1:0]  resp;
    logic [31:0] data;
    logic [1:0]  ctrl_resp;
    logic [31:0] ctrl;
    int          taken_at;
    int          answered_at;
    int          reset_first;
    int          reset_last;
    string       where;
    begin
      // the read before returns other data, so a stale answer shows
      if (kind == PROBE_ID)
        axil_read(12'h008, data, resp);
      else
        axil_read(12'h000, data, resp);

      pulse_across_request(kind, offset, width, resp, data, taken_at, answered_at, reset_first, reset_last);
      where = $sformatf("%s, %s at offset %0d", probe_name(kind), pulse_name(width), offset);
      if ($test$plusargs("steps"))
        $display("%s: taken %0d, answered %0d, reset %0d to %0d, response %0d, data 0x%08x",
                 where, taken_at, answered_at, reset_first, reset_last, resp, data);
      checks++;
      if (reset_first < 0)
        fail({where, ": the core was not reset"});
      if (answered_at > 0) begin
        if (resp == SLVERR) begin
          cut_short++;
          checks++;
          if (taken_at > reset_last)
            fail({where, ": SLVERR for a request taken after the core reset"});
        end
        case (kind)
          PROBE_ID: begin
            if (resp == OKAY)
              expect_equal({where, ": data"}, data, 32'h454e4301);
            else if (resp == SLVERR)
              expect_equal({where, ": SLVERR data"}, data, 32'd0);
            else
              fail($sformatf("%s: response %0d", where, resp));
          end
          PROBE_HOLE: begin
            if (resp == DECERR || resp == SLVERR)
              expect_equal($sformatf("%s: data with response %0d", where, resp), data, 32'd0);
            else
              fail($sformatf("%s: response %0d", where, resp));
          end
          default: begin
            // the reset returns CTRL to 0xff, so the new value stands only if
            // the write ran after the reset, which an OKAY given during or
            // after the reset claims
            axil_read(12'h008, ctrl, ctrl_resp);
            expect_equal({where, ": CTRL read response"}, {30'd0, ctrl_resp}, {30'd0, OKAY});
            if (resp == SLVERR)
              expect_equal({where, ": CTRL after SLVERR"}, ctrl, 32'h000000ff);
            else if (resp == OKAY && answered_at <= reset_first)
              expect_equal({where, ": CTRL after OKAY before the reset"}, ctrl, 32'h000000ff);
            else if (resp == OKAY)
              expect_equal({where, ": CTRL after OKAY"}, ctrl, 32'h00000133);
            else
              fail($sformatf("%s: response %0d", where, resp));
          end
        endcase
      end
    end
  endtask

  task automatic test_short_core_reset();
    probe_kind kinds [3] = '{PROBE_ID, PROBE_HOLE, PROBE_CTRL};
    int        widths [4] = '{0, 1, 2, 4};
    int        offset;
    int        cut_short;
    begin
      foreach (kinds[k]) begin
        foreach (widths[w]) begin
          cut_short = 0;
          for (offset = -10; offset <= 24; offset++)
            check_pulse_across_request(kinds[k], offset, widths[w], cut_short);

          // pulses of two cycles and more are controls
          if (widths[w] >= 2) begin
            checks++;
            if (cut_short == 0)
              fail($sformatf("no %s was cut short by a %s", probe_name(kinds[k]), pulse_name(widths[w])));
          end
          $display("%s across a %s: %0d of 35 answered SLVERR", pulse_name(widths[w]), probe_name(kinds[k]), cut_short);
        end
      end
      $display("short core reset checked");
    end
  endtask

  initial begin
    if ($test$plusargs("trace")) begin
      $dumpfile("enc_axil_unit_tb.vcd");
      $dumpvars(0, enc_axil_unit_tb);
    end
  end

  initial begin
    repeat (10) @(negedge axil_clk);
    rst_pin_n = 1'b1;
    axil_rst_pin_n = 1'b1;
    wait (core_rst_n === 1'b1 && axil_rst_n === 1'b1);

    // first access in the first cycle after power-up
    @(negedge axil_clk);
    expect_read(12'h000, 32'h454e4301, OKAY);

    test_register_map();
    test_write_and_read_together();
    test_counters();
    test_core_reset();
    test_core_reset_after_report();
    test_axil_reset();
    test_both_resets();
    test_axil_reset_drop();
    test_short_core_reset();

    repeat (10) @(negedge axil_clk);
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0)
      $fatal(1, "enc_axil_unit_tb failed");
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "enc_axil_unit_tb timed out");
  end

endmodule
