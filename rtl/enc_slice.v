module enc_slice #(
  parameter LANES = 2,
  parameter SCAN_CHAINS = 30
) (
  input                    clk,
  input                    rst_n,
  input                    in_valid,
  input  [127:0]           in_data,
  input  [4:0]             in_bytes,
  input                    in_last,
  input  [1:0]             in_mode,
  input  [15:0]            in_seq,
  output                   in_credit,
  output                   out_valid,
  output [127:0]           out_data,
  output                   out_last,
  input                    out_credit,
  input  [2:0]             ctl_slice_id,
  output                   sts_idle,
  output                   sts_coder_valid,
  output [1:0]             sts_coder,
  output [11:0]            sts_build,
  input                    scan_en,
  input                    test_mode,
  input  [SCAN_CHAINS-1:0] scan_in,
  output [SCAN_CHAINS-1:0] scan_out
);

  localparam FILES = (LANES > 2) ? LANES : 2;

  // input link and input buffer
  wire         wr_valid;
  wire         wr_slot;
  wire [7:0]   wr_index;
  wire [127:0] wr_data;
  wire         fill_done;
  wire         fill_slot;
  wire         filling;
  wire [25:0]  slot_length;
  wire [3:0]   slot_mode;
  wire [31:0]  slot_seq;

  wire [LANES-1:0]    enc_req;
  wire [LANES-1:0]    enc_slot;
  wire [LANES*9-1:0]  enc_addr;
  wire [LANES-1:0]    enc_gnt;
  wire [LANES-1:0]    enc_rvalid;
  wire [LANES*64-1:0] enc_rdata;
  wire [LANES-1:0]    cnt_req;
  wire [LANES-1:0]    cnt_slot;
  wire [LANES*9-1:0]  cnt_addr;
  wire [LANES-1:0]    cnt_gnt;
  wire [LANES-1:0]    cnt_rvalid;
  wire [LANES*64-1:0] cnt_rdata;
  wire                drn_req;
  wire                drn_slot;
  wire [7:0]          drn_addr;
  wire                drn_gnt;
  wire                drn_rvalid;
  wire [127:0]        drn_rdata;

  // counting
  wire                count_start;
  wire                count_slot;
  wire [LANES*12-1:0] count_first;
  wire [LANES*13-1:0] count_length;
  wire [LANES-1:0]    feed_busy;
  wire [FILES-1:0]    count_valid;
  wire [FILES*8-1:0]  count_byte;
  wire [FILES-1:0]    histogram_busy;
  wire [FILES-1:0]    histogram_ready;

  // builder
  wire                build_own;
  wire                build_start;
  wire [12:0]         build_len;
  wire [1:0]          build_mode;
  wire [1:0]          build_lanes;
  wire                tables_free;
  wire                build_busy;
  wire                build_done;
  wire [1:0]          build_coder;
  wire [7:0]          build_symbol;
  wire [11:0]         build_cycles;
  wire [FILES-1:0]    rf_ren;
  wire [FILES*6-1:0]  rf_raddr;
  wire [FILES*64-1:0] rf_rdata;
  wire [FILES-1:0]    rf_wen;
  wire [FILES*6-1:0]  rf_waddr;
  wire [FILES*64-1:0] rf_wdata;
  wire [FILES*64-1:0] rf_wmask;
  wire                table_we;
  wire [7:0]          table_addr;
  wire [63:0]         table_wdata;

  // back end commands
  wire         enc_start;
  wire         enc_in_slot;
  wire         enc_out_slot;
  wire [12:0]  enc_len;
  wire [1:0]   enc_coder;
  wire         enc_busy;
  wire         enc_done;
  wire         copy_start;
  wire         copy_slot;
  wire [1:0]   copy_coder;
  wire         copy_done;
  wire         frame_start;
  wire [15:0]  frame_seq;
  wire [12:0]  frame_len;
  wire [1:0]   frame_coder;
  wire [7:0]   frame_symbol;
  wire         frame_in_slot;
  wire         frame_out_slot;
  wire         frame_table_slot;
  wire         frame_table_sent;
  wire         frame_done;
  wire         frame_busy;

  reg          out_credit_q;
  reg  [2:0]   slice_id_q;

  always @(posedge clk) begin
    if (!rst_n)
      out_credit_q <= 1'b0;
    else
      out_credit_q <= out_credit;
  end

  always @(posedge clk)
    slice_id_q <= ctl_slice_id;

  // chains are stitched after placement
  assign scan_out = {SCAN_CHAINS{1'b0}};

  enc_link_in u_link_in (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .in_bytes    (in_bytes),
    .in_last     (in_last),
    .in_mode     (in_mode),
    .in_seq      (in_seq),
    .wr_valid    (wr_valid),
    .wr_slot     (wr_slot),
    .wr_index    (wr_index),
    .wr_data     (wr_data),
    .fill_done   (fill_done),
    .fill_slot   (fill_slot),
    .filling     (filling),
    .slot_length (slot_length),
    .slot_mode   (slot_mode),
    .slot_seq    (slot_seq)
  );

  enc_input_buffer #(
    .LANES (LANES)
  ) u_input_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .wr_valid   (wr_valid),
    .wr_slot    (wr_slot),
    .wr_index   (wr_index),
    .wr_data    (wr_data),
    .enc_req    (enc_req),
    .enc_slot   (enc_slot),
    .enc_addr   (enc_addr),
    .enc_gnt    (enc_gnt),
    .enc_rvalid (enc_rvalid),
    .enc_rdata  (enc_rdata),
    .cnt_req    (cnt_req),
    .cnt_slot   (cnt_slot),
    .cnt_addr   (cnt_addr),
    .cnt_gnt    (cnt_gnt),
    .cnt_rvalid (cnt_rvalid),
    .cnt_rdata  (cnt_rdata),
    .drn_req    (drn_req),
    .drn_slot   (drn_slot),
    .drn_addr   (drn_addr),
    .drn_gnt    (drn_gnt),
    .drn_rvalid (drn_rvalid),
    .drn_rdata  (drn_rdata)
  );

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : gen_count_feed
      enc_count_feed u_count_feed (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .start       (count_start),
        .slot        (count_slot),
        .first       (count_first[lane*12 +: 12]),
        .length      (count_length[lane*13 +: 13]),
        .busy        (feed_busy[lane]),
        .read_req    (cnt_req[lane]),
        .read_slot   (cnt_slot[lane]),
        .read_addr   (cnt_addr[lane*9 +: 9]),
        .read_gnt    (cnt_gnt[lane]),
        .read_valid  (cnt_rvalid[lane]),
        .read_data   (cnt_rdata[lane*64 +: 64]),
        .count_valid (count_valid[lane]),
        .count_byte  (count_byte[lane*8 +: 8])
      );
    end

    // with one lane the second file only serves the builder
    if (LANES < 2) begin : gen_spare_file
      assign count_valid[1] = 1'b0;
      assign count_byte[15:8] = 8'd0;
    end

    for (lane = 0; lane < FILES; lane = lane + 1) begin : gen_histogram
      enc_histogram u_histogram (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .count_valid (count_valid[lane]),
        .count_byte  (count_byte[lane*8 +: 8]),
        .busy        (histogram_busy[lane]),
        .ready       (histogram_ready[lane]),
        .build_own   (build_own),
        .rf_ren      (rf_ren[lane]),
        .rf_raddr    (rf_raddr[lane*6 +: 6]),
        .rf_rdata    (rf_rdata[lane*64 +: 64]),
        .rf_wen      (rf_wen[lane]),
        .rf_waddr    (rf_waddr[lane*6 +: 6]),
        .rf_wdata    (rf_wdata[lane*64 +: 64]),
        .rf_wmask    (rf_wmask[lane*64 +: 64])
      );
    end
  endgenerate

  enc_builder #(
    .LANES (LANES)
  ) u_builder (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (build_start),
    .block_len   (build_len),
    .mode        (build_mode),
    .busy_lanes  (build_lanes),
    .tables_free (tables_free),
    .busy        (build_busy),
    .done        (build_done),
    .coder       (build_coder),
    .symbol      (build_symbol),
    .cycles      (build_cycles),
    .rf_ren      (rf_ren),
    .rf_raddr    (rf_raddr),
    .rf_rdata    (rf_rdata),
    .rf_wen      (rf_wen),
    .rf_waddr    (rf_waddr),
    .rf_wdata    (rf_wdata),
    .rf_wmask    (rf_wmask),
    .table_we    (table_we),
    .table_addr  (table_addr),
    .table_wdata (table_wdata)
  );

  enc_back #(
    .LANES (LANES)
  ) u_back (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .slice_id         (slice_id_q),
    .enc_start        (enc_start),
    .enc_in_slot      (enc_in_slot),
    .enc_out_slot     (enc_out_slot),
    .enc_len          (enc_len),
    .enc_coder        (enc_coder),
    .enc_busy         (enc_busy),
    .enc_done         (enc_done),
    .copy_start       (copy_start),
    .copy_slot        (copy_slot),
    .copy_coder       (copy_coder),
    .copy_done        (copy_done),
    .frame_start      (frame_start),
    .frame_seq        (frame_seq),
    .frame_len        (frame_len),
    .frame_coder      (frame_coder),
    .frame_symbol     (frame_symbol),
    .frame_in_slot    (frame_in_slot),
    .frame_out_slot   (frame_out_slot),
    .frame_table_slot (frame_table_slot),
    .frame_table_sent (frame_table_sent),
    .frame_done       (frame_done),
    .frame_busy       (frame_busy),
    .table_we         (table_we),
    .table_addr       (table_addr),
    .table_wdata      (table_wdata),
    .enc_req          (enc_req),
    .enc_slot         (enc_slot),
    .enc_addr         (enc_addr),
    .enc_gnt          (enc_gnt),
    .enc_rvalid       (enc_rvalid),
    .enc_rdata        (enc_rdata),
    .drn_req          (drn_req),
    .drn_slot         (drn_slot),
    .drn_addr         (drn_addr),
    .drn_gnt          (drn_gnt),
    .drn_rvalid       (drn_rvalid),
    .drn_rdata        (drn_rdata),
    .out_valid        (out_valid),
    .out_data         (out_data),
    .out_last         (out_last),
    .out_credit       (out_credit_q)
  );

  enc_slice_ctrl #(
    .LANES (LANES)
  ) u_ctrl (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .fill_done        (fill_done),
    .fill_slot        (fill_slot),
    .filling          (filling),
    .slot_length      (slot_length),
    .slot_mode        (slot_mode),
    .slot_seq         (slot_seq),
    .front_ready      (&histogram_ready),
    .count_active     ((|feed_busy) | (|histogram_busy)),
    .units_busy       (build_busy | enc_busy | frame_busy),
    .count_start      (count_start),
    .count_slot       (count_slot),
    .count_first      (count_first),
    .count_length     (count_length),
    .build_own        (build_own),
    .build_start      (build_start),
    .build_len        (build_len),
    .build_mode       (build_mode),
    .build_lanes      (build_lanes),
    .tables_free      (tables_free),
    .build_done       (build_done),
    .build_coder      (build_coder),
    .build_symbol     (build_symbol),
    .build_cycles     (build_cycles),
    .enc_start        (enc_start),
    .enc_in_slot      (enc_in_slot),
    .enc_out_slot     (enc_out_slot),
    .enc_len          (enc_len),
    .enc_coder        (enc_coder),
    .enc_done         (enc_done),
    .copy_start       (copy_start),
    .copy_slot        (copy_slot),
    .copy_coder       (copy_coder),
    .copy_done        (copy_done),
    .frame_start      (frame_start),
    .frame_seq        (frame_seq),
    .frame_len        (frame_len),
    .frame_coder      (frame_coder),
    .frame_symbol     (frame_symbol),
    .frame_in_slot    (frame_in_slot),
    .frame_out_slot   (frame_out_slot),
    .frame_table_slot (frame_table_slot),
    .frame_table_sent (frame_table_sent),
    .frame_done       (frame_done),
    .in_credit        (in_credit),
    .sts_idle         (sts_idle),
    .sts_coder_valid  (sts_coder_valid),
    .sts_coder        (sts_coder),
    .sts_build        (sts_build)
  );

endmodule
