module enc_regs #(
  parameter LANES = 2
) (
  input         clk,
  input         rst_n,
  input         axil_rst_n,
  input         scan_en,
  input         req_toggle,
  input         req_write,
  input  [9:0]  req_address,
  input  [9:0]  req_data,
  input  [1:0]  req_strobe,
  output        ack_toggle,
  output [1:0]  ack_resp,
  output [31:0] ack_data,
  output [7:0]  slice_mask,
  output [1:0]  coder_mode,
  input  [7:0]  slice_idle,
  input  [7:0]  slice_ready,
  input         engine_idle,
  input         literal_open,
  input         block_in,
  input  [5:0]  bytes_in,
  input         frame_out,
  input  [1:0]  words_out,
  input         keep_error,
  input  [7:0]  coder_valid,
  input  [15:0] coder,
  input  [95:0] build
);

  localparam [31:0] ID_VALUE = 32'h454e4301;
  localparam [3:0]  SLICES = 4'd8;
  localparam [3:0]  LANE_FIELD = LANES;
  localparam [1:0]  RESP_OKAY = 2'd0;
  localparam [1:0]  RESP_DECERR = 2'd3;

  localparam [9:0] ADDRESS_ID = 10'h000;
  localparam [9:0] ADDRESS_CONFIG = 10'h001;
  localparam [9:0] ADDRESS_CTRL = 10'h002;
  localparam [9:0] ADDRESS_STATUS = 10'h003;
  localparam [9:0] ADDRESS_COUNT_CLEAR = 10'h004;
  localparam [9:0] ADDRESS_BLOCKS_IN = 10'h008;
  localparam [9:0] ADDRESS_FRAMES_OUT = 10'h009;
  localparam [9:0] ADDRESS_BYTES_IN = 10'h00a;
  localparam [9:0] ADDRESS_WORDS_OUT = 10'h00b;
  localparam [9:0] ADDRESS_FRAMES_RAW = 10'h00c;
  localparam [9:0] ADDRESS_FRAMES_HUFFMAN = 10'h00d;
  localparam [9:0] ADDRESS_FRAMES_RANS = 10'h00e;
  localparam [9:0] ADDRESS_FRAMES_SINGLE = 10'h00f;
  localparam [9:0] ADDRESS_BUILD_MAX = 10'h010;
  localparam [9:0] ADDRESS_KEEP_ERRORS = 10'h011;

  reg        seen_q;
  reg        clear_q;
  reg [1:0]  resp_q;
  reg [31:0] data_q;
  reg [7:0]  mask_q;
  reg [1:0]  mode_q;

  reg [31:0] blocks_in_q;
  reg [31:0] frames_out_q;
  reg [31:0] bytes_in_q;
  reg [31:0] words_out_q;
  reg [31:0] frames_raw_q;
  reg [31:0] frames_huffman_q;
  reg [31:0] frames_rans_q;
  reg [31:0] frames_single_q;
  reg [11:0] build_max_q;
  reg        keep_error_q;
  reg [31:0] keep_errors_q;

  reg        report_q;
  reg [3:0]  raw_count_q;
  reg [3:0]  huffman_count_q;
  reg [3:0]  rans_count_q;
  reg [3:0]  single_count_q;
  reg [47:0] build_pair_q;
  reg        build_pair_valid_q;
  reg [23:0] build_half_q;
  reg        build_half_valid_q;

  reg [31:0] read_value;
  reg        read_mapped;
  reg [3:0]  raw_count;
  reg [3:0]  huffman_count;
  reg [3:0]  rans_count;
  reg [3:0]  single_count;
  reg [47:0] build_pair;

  integer slice;

  // request handshake with the AXI4-Lite side
  // seen_q follows the toggle through a core reset and clears with the
  // AXI4-Lite reset, and a request from before either reset never executes
  wire execute = rst_n && axil_rst_n && (req_toggle != seen_q);
  wire write = execute && req_write;
  wire clear = write && (req_address == ADDRESS_COUNT_CLEAR) && req_strobe[0] && req_data[0];

  always @(posedge clk) begin
    if (!axil_rst_n)
      seen_q <= 1'b0;
    else
      seen_q <= req_toggle;
  end

  // control
  always @(posedge clk) begin
    if (!rst_n) begin
      mask_q <= 8'hff;
      mode_q <= 2'd0;
    end else if (write && (req_address == ADDRESS_CTRL)) begin
      if (req_strobe[0])
        mask_q <= req_data[7:0];
      if (req_strobe[1])
        mode_q <= req_data[9:8];
    end
  end

  // metal revision in the low byte of ID
  wire [7:0] revision;

  enc_revision #(
    .VALUE (ID_VALUE[7:0])
  ) u_revision (
    .revision (revision)
  );

  // read data
  always @(*) begin
    read_mapped = 1'b1;
    read_value = 32'd0;
    case (req_address)
      ADDRESS_ID:             read_value = {ID_VALUE[31:8], revision};
      ADDRESS_CONFIG:         read_value = {24'd0, LANE_FIELD, SLICES};
      ADDRESS_CTRL:           read_value = {22'd0, mode_q, mask_q};
      ADDRESS_STATUS:         read_value = {22'd0, literal_open, engine_idle, slice_idle};
      ADDRESS_COUNT_CLEAR:    read_value = 32'd0;
      ADDRESS_BLOCKS_IN:      read_value = blocks_in_q;
      ADDRESS_FRAMES_OUT:     read_value = frames_out_q;
      ADDRESS_BYTES_IN:       read_value = bytes_in_q;
      ADDRESS_WORDS_OUT:      read_value = words_out_q;
      ADDRESS_FRAMES_RAW:     read_value = frames_raw_q;
      ADDRESS_FRAMES_HUFFMAN: read_value = frames_huffman_q;
      ADDRESS_FRAMES_RANS:    read_value = frames_rans_q;
      ADDRESS_FRAMES_SINGLE:  read_value = frames_single_q;
      ADDRESS_BUILD_MAX:      read_value = {20'd0, build_max_q};
      ADDRESS_KEEP_ERRORS:    read_value = keep_errors_q;
      default:                read_mapped = 1'b0;
    endcase
  end

  // no reset, because these are read only after the toggle comes back
  wire access_clk;

  enc_clock_gate u_access_gate (
    .clk     (clk),
    .enable  (execute),
    .scan_en (scan_en),
    .gclk    (access_clk)
  );

  always @(posedge access_clk) begin
    resp_q <= read_mapped ? RESP_OKAY : RESP_DECERR;
    data_q <= (read_mapped && !req_write) ? read_value : 32'd0;
  end

  always @(posedge clk) begin
    if (!rst_n)
      clear_q <= 1'b0;
    else
      clear_q <= clear;
  end

  // coder reports, counted per coder over all slices
  always @(*) begin
    raw_count = 4'd0;
    huffman_count = 4'd0;
    rans_count = 4'd0;
    single_count = 4'd0;
    for (slice = 0; slice < 8; slice = slice + 1) begin
      if (coder_valid[slice] && slice_ready[slice]) begin
        case (coder[2*slice +: 2])
          2'd0: raw_count = raw_count + 4'd1;
          2'd1: huffman_count = huffman_count + 4'd1;
          2'd2: rans_count = rans_count + 4'd1;
          default: single_count = single_count + 4'd1;
        endcase
      end
    end
  end

  // longest build, reduced over three stages
  always @(*) begin
    for (slice = 0; slice < 4; slice = slice + 1) begin
      if (!(coder_valid[2*slice+1] && slice_ready[2*slice+1]))
        build_pair[12*slice +: 12] = (coder_valid[2*slice] && slice_ready[2*slice]) ? build[24*slice +: 12] : 12'd0;
      else if (!(coder_valid[2*slice] && slice_ready[2*slice]))
        build_pair[12*slice +: 12] = build[24*slice+12 +: 12];
      else if (build[24*slice +: 12] > build[24*slice+12 +: 12])
        build_pair[12*slice +: 12] = build[24*slice +: 12];
      else
        build_pair[12*slice +: 12] = build[24*slice+12 +: 12];
    end
  end

  wire report = |(coder_valid & slice_ready);
  wire [11:0] build_half_low = (build_pair_q[11:0] > build_pair_q[23:12]) ? build_pair_q[11:0] : build_pair_q[23:12];
  wire [11:0] build_half_high = (build_pair_q[35:24] > build_pair_q[47:36]) ? build_pair_q[35:24] : build_pair_q[47:36];
  wire [11:0] build_longest = (build_half_q[11:0] > build_half_q[23:12]) ? build_half_q[11:0] : build_half_q[23:12];

  always @(posedge clk) begin
    if (!rst_n) begin
      report_q <= 1'b0;
      build_pair_valid_q <= 1'b0;
      build_half_valid_q <= 1'b0;
    end else begin
      report_q <= report;
      build_pair_valid_q <= report;
      build_half_valid_q <= build_pair_valid_q;
    end
  end

  always @(posedge clk) begin
    if (report) begin
      raw_count_q <= raw_count;
      huffman_count_q <= huffman_count;
      rans_count_q <= rans_count;
      single_count_q <= single_count;
      build_pair_q <= build_pair;
    end
  end

  always @(posedge clk) begin
    if (build_pair_valid_q)
      build_half_q <= {build_half_high, build_half_low};
  end

  // counters, with a clear winning over a count in the same cycle
  // one gate for all of them, because synthesis folds their enables into the adders
  wire count_clk;
  wire count_enable = !rst_n || clear_q || block_in || (bytes_in != 6'd0) || frame_out || (words_out != 2'd0) || report_q || build_half_valid_q;

  enc_clock_gate u_count_gate (
    .clk     (clk),
    .enable  (count_enable),
    .scan_en (scan_en),
    .gclk    (count_clk)
  );

  always @(posedge count_clk) begin
    if (!rst_n || clear_q)
      blocks_in_q <= 32'd0;
    else if (block_in)
      blocks_in_q <= blocks_in_q + 32'd1;
  end

  always @(posedge count_clk) begin
    if (!rst_n || clear_q)
      frames_out_q <= 32'd0;
    else if (frame_out)
      frames_out_q <= frames_out_q + 32'd1;
  end

  always @(posedge count_clk) begin
    if (!rst_n || clear_q)
      bytes_in_q <= 32'd0;
    else if (bytes_in != 6'd0)
      bytes_in_q <= bytes_in_q + {26'd0, bytes_in};
  end

  always @(posedge count_clk) begin
    if (!rst_n || clear_q)
      words_out_q <= 32'd0;
    else if (words_out != 2'd0)
      words_out_q <= words_out_q + {30'd0, words_out};
  end

  always @(posedge count_clk) begin
    if (!rst_n || clear_q) begin
      frames_raw_q <= 32'd0;
      frames_huffman_q <= 32'd0;
      frames_rans_q <= 32'd0;
      frames_single_q <= 32'd0;
    end else if (report_q) begin
      frames_raw_q <= frames_raw_q + {28'd0, raw_count_q};
      frames_huffman_q <= frames_huffman_q + {28'd0, huffman_count_q};
      frames_rans_q <= frames_rans_q + {28'd0, rans_count_q};
      frames_single_q <= frames_single_q + {28'd0, single_count_q};
    end
  end

  always @(posedge count_clk) begin
    if (!rst_n || clear_q)
      build_max_q <= 12'd0;
    else if (build_half_valid_q && (build_longest > build_max_q))
      build_max_q <= build_longest;
  end

  // malformed literal beats, registered like the byte count so that both meet a clear in the same cycle
  wire keep_clk;
  wire keep_enable = !rst_n || clear_q || keep_error || keep_error_q;

  enc_clock_gate u_keep_gate (
    .clk     (clk),
    .enable  (keep_enable),
    .scan_en (scan_en),
    .gclk    (keep_clk)
  );

  always @(posedge keep_clk) begin
    if (!rst_n)
      keep_error_q <= 1'b0;
    else
      keep_error_q <= keep_error;
  end

  always @(posedge keep_clk) begin
    if (!rst_n || clear_q)
      keep_errors_q <= 32'd0;
    else if (keep_error_q)
      keep_errors_q <= keep_errors_q + 32'd1;
  end

  assign ack_toggle = seen_q;
  assign ack_resp = resp_q;
  assign ack_data = data_q;
  assign slice_mask = mask_q;
  assign coder_mode = mode_q;

endmodule
