module enc_engine #(
  parameter LANES = 2,
  parameter SCAN_CHAINS = 30,
  parameter ENGINE_CHAINS = 13
) (
  input                                    clk,
  input                                    axil_clk,
  input                                    rst_n,
  input                                    axil_rst_n,
  input  [255:0]                           s_lit_tdata,
  input  [31:0]                            s_lit_tkeep,
  input                                    s_lit_tlast,
  input                                    s_lit_tvalid,
  output                                   s_lit_tready,
  output [255:0]                           m_enc_tdata,
  output [31:0]                            m_enc_tkeep,
  output                                   m_enc_tlast,
  output                                   m_enc_tvalid,
  input                                    m_enc_tready,
  input  [11:0]                            s_axil_awaddr,
  input                                    s_axil_awvalid,
  output                                   s_axil_awready,
  input  [31:0]                            s_axil_wdata,
  input  [3:0]                             s_axil_wstrb,
  input                                    s_axil_wvalid,
  output                                   s_axil_wready,
  output [1:0]                             s_axil_bresp,
  output                                   s_axil_bvalid,
  input                                    s_axil_bready,
  input  [11:0]                            s_axil_araddr,
  input                                    s_axil_arvalid,
  output                                   s_axil_arready,
  output [31:0]                            s_axil_rdata,
  output [1:0]                             s_axil_rresp,
  output                                   s_axil_rvalid,
  input                                    s_axil_rready,
  input                                    scan_en,
  input                                    test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  [8*SCAN_CHAINS+ENGINE_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output [8*SCAN_CHAINS+ENGINE_CHAINS-1:0] scan_out
);

  // resets
  wire core_rst_n;
  wire core_early_rst_n;
  wire axil_domain_rst_n;

  enc_reset_sync u_core_reset (
    .clk         (clk),
    .pin_rst_n   (rst_n),
    .test_mode   (test_mode),
    .early_rst_n (core_early_rst_n),
    .rst_n       (core_rst_n)
  );

  enc_reset_sync u_axil_reset (
    .clk         (axil_clk),
    .pin_rst_n   (axil_rst_n),
    .test_mode   (test_mode),
    // verilator lint_off PINCONNECTEMPTY
    .early_rst_n (),
    // verilator lint_on PINCONNECTEMPTY
    .rst_n       (axil_domain_rst_n)
  );

  // register access
  wire        req_toggle;
  wire        req_write;
  wire [9:0]  req_address;
  wire [9:0]  req_data;
  wire [1:0]  req_strobe;
  wire        ack_toggle;
  wire [1:0]  ack_resp;
  wire [31:0] ack_data;

  enc_axil_port u_axil_port (
    .axil_clk         (axil_clk),
    .axil_rst_n       (axil_domain_rst_n),
    .scan_en          (scan_en),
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

  wire [7:0]  slice_mask;
  wire [1:0]  coder_mode;
  wire [7:0]  slice_idle;
  wire [7:0]  slice_hold;
  wire [7:0]  slice_wake;
  wire [7:0]  slice_in_credit;
  wire [7:0]  slice_word_valid;
  wire [7:0]  slice_coder_valid;
  wire [15:0] slice_coder;
  wire [95:0] slice_build;
  wire        engine_idle;
  wire        literal_open;
  wire        dispatch_empty;
  wire        merge_empty;
  wire        deal_valid;
  wire [2:0]  deal_slice;
  wire        deal_pop;
  wire        block_in;
  wire [5:0]  bytes_in;
  wire        frame_out;
  wire [1:0]  words_out;
  wire        keep_error;

  enc_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .axil_rst_n   (axil_domain_rst_n),
    .scan_en      (scan_en),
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
    .slice_ready  (~slice_hold),
    .engine_idle  (engine_idle),
    .literal_open (literal_open),
    .block_in     (block_in),
    .bytes_in     (bytes_in),
    .frame_out    (frame_out),
    .words_out    (words_out),
    .keep_error   (keep_error),
    .coder_valid  (slice_coder_valid),
    .coder        (slice_coder),
    .build        (slice_build)
  );

  // dispatch and merge at the middle of the spine
  wire [7:0]   bus_valid;
  wire [127:0] bus_data;
  wire [4:0]   bus_bytes;
  wire         bus_last;
  wire [1:0]   bus_mode;
  wire [15:0]  bus_seq;
  wire [7:0]   slice_credit;
  wire         collect_valid;
  wire [127:0] collect_data;

  enc_dispatch u_dispatch (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .s_lit_tdata     (s_lit_tdata),
    .s_lit_tkeep     (s_lit_tkeep),
    .s_lit_tlast     (s_lit_tlast),
    .s_lit_tvalid    (s_lit_tvalid),
    .s_lit_tready    (s_lit_tready),
    .slice_mask      (slice_mask),
    .coder_mode      (coder_mode),
    .slice_idle      (slice_idle),
    .slice_in_credit (slice_in_credit),
    .bus_valid       (bus_valid),
    .bus_data        (bus_data),
    .bus_bytes       (bus_bytes),
    .bus_last        (bus_last),
    .bus_mode        (bus_mode),
    .bus_seq         (bus_seq),
    .slice_wake      (slice_wake),
    .slice_hold      (slice_hold),
    .deal_valid      (deal_valid),
    .deal_slice      (deal_slice),
    .deal_pop        (deal_pop),
    .block_in        (block_in),
    .bytes_in        (bytes_in),
    .literal_open    (literal_open),
    .dispatch_empty  (dispatch_empty),
    .keep_error      (keep_error)
  );

  enc_merge u_merge (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .deal_valid    (deal_valid),
    .deal_slice    (deal_slice),
    .deal_pop      (deal_pop),
    .slice_credit  (slice_credit),
    .collect_valid (collect_valid),
    .collect_data  (collect_data),
    .m_enc_tdata   (m_enc_tdata),
    .m_enc_tkeep   (m_enc_tkeep),
    .m_enc_tlast   (m_enc_tlast),
    .m_enc_tvalid  (m_enc_tvalid),
    .m_enc_tready  (m_enc_tready),
    .frame_out     (frame_out),
    .words_out     (words_out),
    .merge_empty   (merge_empty)
  );

  assign engine_idle = (&slice_idle) && dispatch_empty && merge_empty;

  // slice reset, registered here and again in each segment
  reg slice_rst_q;

  always @(posedge clk) begin
    slice_rst_q <= core_rst_n;
  end

  // spine segments, west for slices 0, 1, 4, 5 and east for 2, 3, 6, 7
  // slice signals named position_ are indexed by place along the spine
  wire [7:0]   position_bus_valid;
  wire [7:0]   position_credit;
  wire [7:0]   position_reset_n;
  wire [7:0]   position_in_valid;
  wire [7:0]   position_out_credit;
  wire [255:0] segment_in_data;
  wire [9:0]   segment_in_bytes;
  wire [1:0]   segment_in_last;
  wire [3:0]   segment_in_mode;
  wire [31:0]  segment_in_seq;
  wire [7:0]   position_out_valid;
  wire [1023:0] position_out_data;
  wire [7:0]   position_slot_credit_out;
  wire [7:0]   position_sts_idle;
  wire [7:0]   position_sts_coder_valid;
  wire [15:0]  position_sts_coder;
  wire [95:0]  position_sts_build;
  wire [1:0]   segment_collect_valid;
  wire [255:0] segment_collect_data;
  wire [7:0]   position_idle;
  wire [7:0]   position_slot_credit;
  wire [7:0]   position_word_valid;
  wire [7:0]   position_coder_valid;
  wire [15:0]  position_coder;
  wire [95:0]  position_build;

  genvar segment;
  generate
    for (segment = 0; segment < 2; segment = segment + 1) begin : gen_segment
      enc_spine_segment u_segment (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .slice_rst_n     (slice_rst_q),
        .bus_valid       (position_bus_valid[4*segment +: 4]),
        .bus_data        (bus_data),
        .bus_bytes       (bus_bytes),
        .bus_last        (bus_last),
        .bus_mode        (bus_mode),
        .bus_seq         (bus_seq),
        .credit          (position_credit[4*segment +: 4]),
        .slice_reset_n   (position_reset_n[4*segment +: 4]),
        .in_valid        (position_in_valid[4*segment +: 4]),
        .in_data         (segment_in_data[128*segment +: 128]),
        .in_bytes        (segment_in_bytes[5*segment +: 5]),
        .in_last         (segment_in_last[segment]),
        .in_mode         (segment_in_mode[2*segment +: 2]),
        .in_seq          (segment_in_seq[16*segment +: 16]),
        .out_credit      (position_out_credit[4*segment +: 4]),
        .out_valid       (position_out_valid[4*segment +: 4]),
        .out_data        (position_out_data[512*segment +: 512]),
        .in_credit       (position_slot_credit_out[4*segment +: 4]),
        .sts_idle        (position_sts_idle[4*segment +: 4]),
        .sts_coder_valid (position_sts_coder_valid[4*segment +: 4]),
        .sts_coder       (position_sts_coder[8*segment +: 8]),
        .sts_build       (position_sts_build[48*segment +: 48]),
        .collect_valid   (segment_collect_valid[segment]),
        .collect_data    (segment_collect_data[128*segment +: 128]),
        .idle            (position_idle[4*segment +: 4]),
        .slot_credit     (position_slot_credit[4*segment +: 4]),
        .word_valid      (position_word_valid[4*segment +: 4]),
        .coder_valid     (position_coder_valid[4*segment +: 4]),
        .coder           (position_coder[8*segment +: 8]),
        .build           (position_build[48*segment +: 48])
      );
    end
  endgenerate

  // one register in each segment gives every slice the same depth
  assign collect_valid = |segment_collect_valid;
  assign collect_data = segment_collect_data[127:0] | segment_collect_data[255:128];

  // slices with their clock gates
  genvar slice;
  generate
    for (slice = 0; slice < 8; slice = slice + 1) begin : gen_slice
      localparam integer SEGMENT = (slice / 2) % 2;
      localparam integer POSITION = 4 * SEGMENT + (slice % 2) + 2 * (slice / 4);
      localparam [2:0] SLICE_ID = slice;

      wire gclk;

      assign position_bus_valid[POSITION] = bus_valid[slice];
      assign position_credit[POSITION] = slice_credit[slice];
      assign slice_idle[slice] = position_idle[POSITION];
      assign slice_in_credit[slice] = position_slot_credit[POSITION];
      assign slice_word_valid[slice] = position_word_valid[POSITION];
      assign slice_coder_valid[slice] = position_coder_valid[POSITION];
      assign slice_coder[2*slice +: 2] = position_coder[2*POSITION +: 2];
      assign slice_build[12*slice +: 12] = position_build[12*POSITION +: 12];

      enc_slice_gate u_gate (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .hold            (slice_hold[slice]),
        .wake            (slice_wake[slice]),
        .slice_idle      (slice_idle[slice]),
        .slice_out_valid (slice_word_valid[slice]),
        .gclk            (gclk)
      );

      // the slice is a hardened block, built with its own defaults
      enc_slice u_slice (
        .clk             (gclk),
        .rst_n           (position_reset_n[POSITION]),
        .in_valid        (position_in_valid[POSITION]),
        .in_data         (segment_in_data[128*SEGMENT +: 128]),
        .in_bytes        (segment_in_bytes[5*SEGMENT +: 5]),
        .in_last         (segment_in_last[SEGMENT]),
        .in_mode         (segment_in_mode[2*SEGMENT +: 2]),
        .in_seq          (segment_in_seq[16*SEGMENT +: 16]),
        .in_credit       (position_slot_credit_out[POSITION]),
        .out_valid       (position_out_valid[POSITION]),
        .out_data        (position_out_data[128*POSITION +: 128]),
        // verilator lint_off PINCONNECTEMPTY
        .out_last        (),
        // verilator lint_on PINCONNECTEMPTY
        .out_credit      (position_out_credit[POSITION]),
        .ctl_slice_id    (SLICE_ID),
        .sts_idle        (position_sts_idle[POSITION]),
        .sts_coder_valid (position_sts_coder_valid[POSITION]),
        .sts_coder       (position_sts_coder[2*POSITION +: 2]),
        .sts_build       (position_sts_build[12*POSITION +: 12]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[SCAN_CHAINS*slice +: SCAN_CHAINS]),
        .scan_out        (scan_out[SCAN_CHAINS*slice +: SCAN_CHAINS])
      );
    end
  endgenerate

  // engine chains are stitched after placement
  assign scan_out[8*SCAN_CHAINS +: ENGINE_CHAINS] = {ENGINE_CHAINS{1'b0}};

endmodule
