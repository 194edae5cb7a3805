module enc_axil_port (
  input         axil_clk,
  input         axil_rst_n,
  input         scan_en,
  input         core_early_rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  [11:0] s_axil_awaddr,
  input         s_axil_awvalid,
  output        s_axil_awready,
  input  [31:0] s_axil_wdata,
  input  [3:0]  s_axil_wstrb,
  input         s_axil_wvalid,
  output        s_axil_wready,
  output [1:0]  s_axil_bresp,
  output        s_axil_bvalid,
  input         s_axil_bready,
  input  [11:0] s_axil_araddr,
  // verilator lint_on UNUSEDSIGNAL
  input         s_axil_arvalid,
  output        s_axil_arready,
  output [31:0] s_axil_rdata,
  output [1:0]  s_axil_rresp,
  output        s_axil_rvalid,
  input         s_axil_rready,
  output        req_toggle,
  output        req_write,
  output [9:0]  req_address,
  output [9:0]  req_data,
  output [1:0]  req_strobe,
  input         ack_toggle,
  input  [1:0]  ack_resp,
  input  [31:0] ack_data
);

  localparam [1:0] RESP_SLVERR = 2'd2;

  reg        aw_seen_q;
  reg        w_seen_q;
  reg        ar_seen_q;
  reg        write_ready_q;
  reg        read_ready_q;
  reg        busy_q;
  reg        missed_q;
  reg        toggle_q;
  reg        write_q;
  reg [9:0]  address_q;
  reg [9:0]  data_q;
  reg [1:0]  strobe_q;
  reg        bvalid_q;
  reg [1:0]  bresp_q;
  reg        rvalid_q;
  reg [1:0]  rresp_q;
  reg [31:0] rdata_q;

  // ready rises only for a valid seen at the previous edge, which takes one
  // request at a time and puts a full write before a read
  wire idle = !busy_q && !write_ready_q && !read_ready_q && !bvalid_q && !rvalid_q;
  wire start_write = idle && aw_seen_q && w_seen_q && core_early_rst_n;
  wire start_read = idle && !(aw_seen_q && w_seen_q) && ar_seen_q && core_early_rst_n;

  // a request is taken only at an edge where its ready and its valids are all
  // high, so that a master that drops its valids in reset makes no transfer
  wire take_write = write_ready_q && s_axil_awvalid && s_axil_wvalid;
  wire take_read = read_ready_q && s_axil_arvalid;
  wire take = take_write || take_read;

  // The core executes a request at the core edge after the one that takes it,
  // unless its reset is applied there, which the early reset shows one core
  // cycle ahead, at the taking edge itself. The core copies the toggle while it
  // is in reset, so such a request is flagged when it is taken, and a core
  // reset seen at a later edge of this clock cuts a request short as well.
  wire cut_short = busy_q && (missed_q || !core_early_rst_n);
  wire answered = busy_q && !cut_short && (ack_toggle == toggle_q);
  wire finish = answered || cut_short;

  // valids seen at the pins
  always @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      aw_seen_q <= 1'b0;
      w_seen_q <= 1'b0;
      ar_seen_q <= 1'b0;
    end else begin
      aw_seen_q <= s_axil_awvalid;
      w_seen_q <= s_axil_wvalid;
      ar_seen_q <= s_axil_arvalid;
    end
  end

  // one-cycle ready pulses
  always @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      write_ready_q <= 1'b0;
      read_ready_q <= 1'b0;
    end else begin
      write_ready_q <= start_write;
      read_ready_q <= start_read;
    end
  end

  // request held for the core
  always @(posedge axil_clk) begin
    if (take_write) begin
      address_q <= s_axil_awaddr[11:2];
      data_q <= s_axil_wdata[9:0];
      strobe_q <= s_axil_wstrb[1:0];
      write_q <= 1'b1;
    end else if (take_read) begin
      address_q <= s_axil_araddr[11:2];
      write_q <= 1'b0;
    end
  end

  always @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      busy_q <= 1'b0;
      toggle_q <= 1'b0;
      missed_q <= 1'b0;
    end else if (take) begin
      busy_q <= 1'b1;
      toggle_q <= !toggle_q;
      missed_q <= !core_early_rst_n;
    end else if (finish) begin
      busy_q <= 1'b0;
    end
  end

  // write response
  always @(posedge axil_clk) begin
    if (!axil_rst_n)
      bvalid_q <= 1'b0;
    else if (finish && write_q)
      bvalid_q <= 1'b1;
    else if (s_axil_bready)
      bvalid_q <= 1'b0;
  end

  always @(posedge axil_clk) begin
    if (!axil_rst_n)
      bresp_q <= 2'd0;
    else if (finish && write_q)
      bresp_q <= cut_short ? RESP_SLVERR : ack_resp;
  end

  // read response
  always @(posedge axil_clk) begin
    if (!axil_rst_n)
      rvalid_q <= 1'b0;
    else if (finish && !write_q)
      rvalid_q <= 1'b1;
    else if (s_axil_rready)
      rvalid_q <= 1'b0;
  end

  always @(posedge axil_clk) begin
    if (!axil_rst_n)
      rresp_q <= 2'd0;
    else if (finish && !write_q)
      rresp_q <= cut_short ? RESP_SLVERR : ack_resp;
  end

  // explicit gate, because synthesis keeps a multiplexer for an enable that
  // comes from the core domain
  wire read_clk;

  enc_clock_gate u_read_gate (
    .clk     (axil_clk),
    .enable  (finish && !write_q),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always @(posedge read_clk) begin
    rdata_q <= cut_short ? 32'd0 : ack_data;
  end

  assign s_axil_awready = write_ready_q;
  assign s_axil_wready = write_ready_q;
  assign s_axil_arready = read_ready_q;
  assign s_axil_bvalid = bvalid_q;
  assign s_axil_bresp = bresp_q;
  assign s_axil_rvalid = rvalid_q;
  assign s_axil_rresp = rresp_q;
  assign s_axil_rdata = rdata_q;

  assign req_toggle = toggle_q;
  assign req_write = write_q;
  assign req_address = address_q;
  assign req_data = data_q;
  assign req_strobe = strobe_q;

endmodule
