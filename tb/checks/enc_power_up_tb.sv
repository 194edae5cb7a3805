`timescale 1ns / 1ps

module enc_power_up_tb;

  localparam int SCAN_WIDTH = 8 * 30 + 13;
  localparam int RESET_CYCLES = 24;
  localparam int OPEN_LIMIT = 2000;
  localparam int WATCH_CYCLES = 200;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00c;

  // clocks, axil_clk rising with every other clk edge

  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  int cycle = 0;

  always begin
    #0.4715;
    clk = 1'b1;
    axil_clk = !axil_clk;
    #0.4715;
    clk = 1'b0;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // engine with every input known

  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_rready = 1'b0;
  wire s_lit_tready;
  wire [255:0] m_enc_tdata;
  wire [31:0] m_enc_tkeep;
  wire m_enc_tlast;
  wire m_enc_tvalid;
  wire s_axil_awready;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  wire [SCAN_WIDTH-1:0] scan_out;

  enc_engine dut (
    .clk            (clk),
    .axil_clk       (axil_clk),
    .rst_n          (rst_n),
    .axil_rst_n     (axil_rst_n),
    .s_lit_tdata    (256'd0),
    .s_lit_tkeep    (32'd0),
    .s_lit_tlast    (1'b0),
    .s_lit_tvalid   (1'b0),
    .s_lit_tready   (s_lit_tready),
    .m_enc_tdata    (m_enc_tdata),
    .m_enc_tkeep    (m_enc_tkeep),
    .m_enc_tlast    (m_enc_tlast),
    .m_enc_tvalid   (m_enc_tvalid),
    .m_enc_tready   (1'b0),
    .s_axil_awaddr  (12'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ({SCAN_WIDTH{1'b0}}),
    .scan_out       (scan_out)
  );

  // results, one entry per check

  string names [$];
  bit failed [string];

  function automatic void check(string name, bit ok, string detail = "");
    if (!failed.exists(name)) begin
      names.push_back(name);
      failed[name] = 1'b0;
    end
    if (!ok && !failed[name]) begin
      failed[name] = 1'b1;
      $display("FAIL %s at cycle %0d %s", name, cycle, detail);
    end
  endfunction

  function automatic void known(string name, logic [255:0] value, int width);
    logic [255:0] mask;
    mask = (width == 256) ? '1 : ((256'd1 << width) - 1);
    check(name, !$isunknown(value & mask), $sformatf("(%0d bits read %h)", width, value & mask));
  endfunction

  // engine outputs, sampled mid-cycle while watching

  bit watching = 1'b0;

  always @(negedge clk) begin
    if (watching) begin
      known("s_lit_tready", s_lit_tready, 1);
      known("m_enc_tvalid", m_enc_tvalid, 1);
      known("m_enc_tlast", m_enc_tlast, 1);
      known("m_enc_tkeep", m_enc_tkeep, 32);
      known("s_axil_awready", s_axil_awready, 1);
      known("s_axil_wready", s_axil_wready, 1);
      known("s_axil_arready", s_axil_arready, 1);
      known("s_axil_bvalid", s_axil_bvalid, 1);
      known("s_axil_rvalid", s_axil_rvalid, 1);
      known("s_axil_bresp", s_axil_bresp, 2);
      known("s_axil_rresp", s_axil_rresp, 2);
      known("scan_out", scan_out, SCAN_WIDTH);
    end
  end

  // slice outputs

  for (genvar index = 0; index < 8; index++) begin : gen_watch
    always @(negedge clk) begin
      if (watching) begin
        known($sformatf("slice %0d sts_idle", index), dut.gen_slice[index].u_slice.sts_idle, 1);
        known($sformatf("slice %0d sts_coder_valid", index), dut.gen_slice[index].u_slice.sts_coder_valid, 1);
        known($sformatf("slice %0d sts_coder", index), dut.gen_slice[index].u_slice.sts_coder, 2);
        known($sformatf("slice %0d sts_build", index), dut.gen_slice[index].u_slice.sts_build, 12);
        known($sformatf("slice %0d out_valid", index), dut.gen_slice[index].u_slice.out_valid, 1);
        known($sformatf("slice %0d in_credit", index), dut.gen_slice[index].u_slice.in_credit, 1);
      end
    end
  end

  // register read on the AXI4-Lite port

  task automatic read_register(input logic [11:0] address, output logic [31:0] value,
                               output logic [1:0] response, output bit answered);
    int waited;
    answered = 1'b0;
    value = 'x;
    response = 'x;
    @(negedge clk);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    waited = 0;
    do begin
      @(posedge axil_clk);
      waited++;
    end while (s_axil_arready !== 1'b1 && waited < 100);
    @(negedge clk);
    s_axil_arvalid = 1'b0;
    if (waited >= 100)
      return;
    waited = 0;
    do begin
      @(posedge axil_clk);
      waited++;
    end while (s_axil_rvalid !== 1'b1 && waited < 100);
    if (s_axil_rvalid === 1'b1) begin
      answered = 1'b1;
      value = s_axil_rdata;
      response = s_axil_rresp;
    end
    @(negedge clk);
    s_axil_rready = 1'b0;
  endtask

  // power-up sequence

  initial begin : main
    int waited;
    int passed;
    int failures;
    logic [31:0] status;
    logic [1:0] response;
    bit answered;

    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;

    waited = 0;
    while (s_lit_tready !== 1'b1 && waited < OPEN_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    check("literal stream opens", s_lit_tready === 1'b1, $sformatf("(not within %0d cycles)", OPEN_LIMIT));
    $display("literal stream open %0d cycles after the resets rose", waited);

    watching = 1'b1;
    repeat (WATCH_CYCLES) @(negedge clk);

    read_register(ADDRESS_STATUS, status, response, answered);
    check("STATUS answered", answered);
    check("STATUS response OKAY", response === 2'd0, $sformatf("(rresp %b)", response));
    known("STATUS known", status, 32);
    check("STATUS all idle and open", status === 32'h0000_03ff, $sformatf("(read %h)", status));
    $display("STATUS reads %h", status);

    repeat (8) @(negedge clk);
    watching = 1'b0;

    passed = 0;
    failures = 0;
    foreach (names[k])
      if (failed[names[k]])
        failures++;
      else
        passed++;
    $display("%0d passed, %0d failed", passed, failures);
    if (failures != 0)
      $error("power-up check failed");
    $finish;
  end

endmodule
