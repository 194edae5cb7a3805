`timescale 1ns/1ps

module enc_keep_errors_wrap_tb;

  localparam int SCAN_WIDTH = 8 * 30 + 13;
  localparam int CYCLE_LIMIT = 20000;

  localparam logic [11:0] ADDRESS_STATUS = 12'h00c;
  localparam logic [11:0] ADDRESS_COUNT_CLEAR = 12'h010;
  localparam logic [11:0] ADDRESS_BYTES_IN = 12'h028;
  localparam logic [11:0] ADDRESS_KEEP_ERRORS = 12'h044;

  localparam logic [31:0] START = 32'hfffffffd;

  // clocks

  real period_ns = 0.943;
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axil_clk = !axil_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // device under test

  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;
  logic [255:0] s_lit_tdata = '0;
  logic [31:0] s_lit_tkeep = '0;
  logic s_lit_tlast = 1'b0;
  logic s_lit_tvalid = 1'b0;
  wire s_lit_tready;
  wire [255:0] m_enc_tdata;
  wire [31:0] m_enc_tkeep;
  wire m_enc_tlast;
  wire m_enc_tvalid;
  logic m_enc_tready = 1'b1;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  wire [SCAN_WIDTH-1:0] scan_out;

  enc_engine dut (
    .clk(clk),
    .axil_clk(axil_clk),
    .rst_n(rst_n),
    .axil_rst_n(axil_rst_n),
    .s_lit_tdata(s_lit_tdata),
    .s_lit_tkeep(s_lit_tkeep),
    .s_lit_tlast(s_lit_tlast),
    .s_lit_tvalid(s_lit_tvalid),
    .s_lit_tready(s_lit_tready),
    .m_enc_tdata(m_enc_tdata),
    .m_enc_tkeep(m_enc_tkeep),
    .m_enc_tlast(m_enc_tlast),
    .m_enc_tvalid(m_enc_tvalid),
    .m_enc_tready(m_enc_tready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in({SCAN_WIDTH{1'b0}}),
    .scan_out(scan_out)
  );

  // reporting

  int failures = 0;
  int frames = 0;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_run();
    $display("wrap: %0d frames, %0d cycles", frames, cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    else begin
      $display("BENCH FAIL %0d checks failed", failures);
      $fatal(1, "bench failed");
    end
  endtask

  always @(posedge clk) begin
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("watchdog: the run passed %0d cycles", CYCLE_LIMIT));
      finish_run();
    end
    if (m_enc_tvalid && m_enc_tready && m_enc_tlast)
      frames++;
  end

  // literal stream, one beat of three bytes with a hole for each request

  int beats_wanted = 0;
  int beats_taken = 0;

  always @(posedge clk) begin : literal_driver
    if (s_lit_tvalid && s_lit_tready)
      beats_taken++;
    if (beats_taken < beats_wanted && !(s_lit_tvalid && !s_lit_tready)) begin
      for (int b = 0; b < 32; b++)
        s_lit_tdata[8 * b +: 8] <= 8'(beats_taken + b);
      s_lit_tkeep <= 32'h0000000d;
      s_lit_tlast <= 1'b1;
      s_lit_tvalid <= 1'b1;
    end
    else if (s_lit_tvalid && s_lit_tready) begin
      s_lit_tvalid <= 1'b0;
    end
  end

  task automatic send_malformed_beat();
    beats_wanted++;
    while (beats_taken < beats_wanted)
      @(posedge clk);
    repeat (40) @(posedge clk);
  endtask

  // AXI4-Lite, one request at a time

  bit request_pending = 1'b0;
  bit request_busy = 1'b0;
  bit request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [31:0] response_data;
  logic [1:0] response;

  always @(posedge axil_clk) begin : axil_master
    if (request_busy) begin
      if (s_axil_arvalid && s_axil_arready)
        s_axil_arvalid <= 1'b0;
      if (s_axil_awvalid && s_axil_awready)
        s_axil_awvalid <= 1'b0;
      if (s_axil_wvalid && s_axil_wready)
        s_axil_wvalid <= 1'b0;
      if (s_axil_rvalid && s_axil_rready) begin
        response_data = s_axil_rdata;
        response = s_axil_rresp;
        s_axil_rready <= 1'b0;
        request_busy = 1'b0;
      end
      if (s_axil_bvalid && s_axil_bready) begin
        response = s_axil_bresp;
        s_axil_bready <= 1'b0;
        request_busy = 1'b0;
      end
    end
    else if (request_pending) begin
      request_pending = 1'b0;
      request_busy = 1'b1;
      if (request_write) begin
        s_axil_awaddr <= request_address;
        s_axil_wdata <= request_data;
        s_axil_wstrb <= 4'hf;
        s_axil_awvalid <= 1'b1;
        s_axil_wvalid <= 1'b1;
        s_axil_bready <= 1'b1;
      end
      else begin
        s_axil_araddr <= request_address;
        s_axil_arvalid <= 1'b1;
        s_axil_rready <= 1'b1;
      end
    end
  end

  task automatic access(bit write, logic [11:0] address, logic [31:0] data);
    request_write = write;
    request_address = address;
    request_data = data;
    request_pending = 1'b1;
    while (request_pending || request_busy)
      @(posedge clk);
    if (response !== 2'd0)
      fail($sformatf("access to %h answered with %0d", address, response));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] value);
    access(1'b0, address, 32'd0);
    value = response_data;
  endtask

  task automatic expect_keep_errors(logic [31:0] expected, string what);
    logic [31:0] value;
    read_register(ADDRESS_KEEP_ERRORS, value);
    $display("%s: KEEP_ERRORS reads %h", what, value);
    if (value !== expected)
      fail($sformatf("%s: KEEP_ERRORS reads %h, expected %h", what, value, expected));
  endtask

  // main sequence

  initial begin : main
    logic [31:0] value;
    repeat (16) @(posedge clk);
    rst_n <= 1'b1;
    axil_rst_n <= 1'b1;
    for (int attempt = 0; attempt < 200; attempt++) begin
      read_register(ADDRESS_STATUS, value);
      if (value[9])
        break;
    end
    if (!value[9])
      fail("the literal stream never opened");

    // The counter is preset between clock edges through the hierarchy,
    // because four billion beats are out of reach.
    @(negedge clk);
    dut.u_regs.keep_errors_q = START;
    expect_keep_errors(START, "preset");

    for (int step = 1; step <= 4; step++) begin
      send_malformed_beat();
      expect_keep_errors(START + step, $sformatf("after beat %0d", step));
    end
    read_register(ADDRESS_BYTES_IN, value);
    if (value !== 32'd12)
      fail($sformatf("BYTES_IN reads %0d after four beats of three bytes", value));

    access(1'b1, ADDRESS_COUNT_CLEAR, 32'h1);
    expect_keep_errors(32'd0, "after COUNT_CLEAR");
    send_malformed_beat();
    expect_keep_errors(32'd1, "after a beat past the clear");

    repeat (3000) @(posedge clk);
    if (frames != 5)
      fail($sformatf("%0d frames for five blocks", frames));
    finish_run();
  end

endmodule
