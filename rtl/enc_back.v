module enc_back #(
  parameter LANES = 2
) (
  input                    clk,
  input                    rst_n,
  input                    scan_en,
  input  [2:0]             slice_id,
  input                    enc_start,
  input                    enc_in_slot,
  input                    enc_out_slot,
  input  [12:0]            enc_len,
  input  [1:0]             enc_coder,
  output                   enc_busy,
  output                   enc_done,
  input                    copy_start,
  input                    copy_slot,
  input  [1:0]             copy_coder,
  output                   copy_done,
  input                    frame_start,
  input  [15:0]            frame_seq,
  input  [12:0]            frame_len,
  input  [1:0]             frame_coder,
  input  [7:0]             frame_symbol,
  input                    frame_in_slot,
  input                    frame_out_slot,
  input                    frame_table_slot,
  output                   frame_table_sent,
  output                   frame_done,
  output                   frame_busy,
  input                    table_we,
  input  [7:0]             table_addr,
  input  [63:0]            table_wdata,
  output [LANES-1:0]       enc_req,
  output [LANES-1:0]       enc_slot,
  output [LANES*9-1:0]     enc_addr,
  input  [LANES-1:0]       enc_gnt,
  input  [LANES-1:0]       enc_rvalid,
  input  [LANES*64-1:0]    enc_rdata,
  output                   drn_req,
  output                   drn_slot,
  output [7:0]             drn_addr,
  input                    drn_gnt,
  input                    drn_rvalid,
  input  [127:0]           drn_rdata,
  output                   out_valid,
  output [127:0]           out_data,
  output                   out_last,
  input                    out_credit
);

  wire                  encode_clk;
  wire                  copy_clk;
  wire                  link_clk;
  wire [LANES-1:0]      lane_clk;

  reg                   encode_busy;
  reg                   encode_done;
  reg                   in_slot_q;
  reg                   out_slot_q;
  reg                   rans_q;
  reg  [LANES-1:0]      lane_finished;

  wire                  segments_ready;
  wire [LANES*12-1:0]   segment_start;
  wire [LANES*13-1:0]   segment_length;

  wire [LANES-1:0]      lane_busy;
  wire [LANES-1:0]      lane_done;
  wire [LANES*13-1:0]   stream_length;
  wire [LANES-1:0]      overrun;
  wire [LANES-1:0]      table_read;
  wire [LANES*8-1:0]    table_address;
  wire [LANES*64-1:0]   table_data;
  wire [LANES-1:0]      write_enable;
  wire [LANES-1:0]      write_slot;
  wire [LANES*8-1:0]    write_word;
  wire [LANES*64-1:0]   write_data;

  wire                  copy_busy;
  wire                  copy_table_read;
  wire [7:0]            copy_table_address;
  wire                  copy_write_enable;
  wire                  copy_write_slot;
  wire [7:0]            copy_write_word;
  wire [63:0]           copy_write_data;

  wire [LANES-1:0]      buffer_read;
  wire                  buffer_slot;
  wire [6:0]            buffer_row;
  wire [LANES-1:0]      buffer_grant;
  wire [LANES*128-1:0]  buffer_data;

  assign enc_busy = encode_busy;
  assign enc_done = encode_done;

  // clock gates, open while their unit works and during reset
  enc_clock_gate u_encode_gate (
    .clk     (clk),
    .enable  (enc_start | encode_busy | encode_done | ~rst_n),
    .scan_en (scan_en),
    .gclk    (encode_clk)
  );

  enc_clock_gate u_copy_gate (
    .clk     (clk),
    .enable  (copy_start | copy_busy | copy_done | ~rst_n),
    .scan_en (scan_en),
    .gclk    (copy_clk)
  );

  enc_clock_gate u_link_gate (
    .clk     (clk),
    .enable  (frame_start | frame_busy | out_credit | ~rst_n),
    .scan_en (scan_en),
    .gclk    (link_clk)
  );

  // encode control
  enc_segments #(.LANES(LANES)) u_segments (
    .clk            (encode_clk),
    .rst_n          (rst_n),
    .start          (enc_start),
    .length         (enc_len),
    .ready          (segments_ready),
    .segment_start  (segment_start),
    .segment_length (segment_length)
  );

  always @(posedge encode_clk) begin
    if (!rst_n) begin
      encode_busy <= 1'b0;
      encode_done <= 1'b0;
      lane_finished <= {LANES{1'b0}};
    end else if (enc_start) begin
      encode_busy <= 1'b1;
      encode_done <= 1'b0;
      lane_finished <= {LANES{1'b0}};
    end else begin
      encode_done <= 1'b0;
      lane_finished <= lane_finished | lane_done;
      if (encode_busy && ((lane_finished | lane_done) == {LANES{1'b1}})) begin
        encode_busy <= 1'b0;
        encode_done <= 1'b1;
      end
    end
  end

  always @(posedge encode_clk) begin
    if (enc_start) begin
      in_slot_q <= enc_in_slot;
      out_slot_q <= enc_out_slot;
      rans_q <= (enc_coder == 2'd2);
    end
  end

  // lanes with their code tables and output buffers
  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : gen_lane
      wire copy_share = (lane == 0);
      wire table_read_here = table_read[lane] | (copy_share & copy_table_read);
      wire [7:0] table_address_here = (copy_share & copy_table_read) ? copy_table_address : table_address[lane*8 +: 8];
      wire write_copy = copy_share & copy_write_enable;

      enc_clock_gate u_gate (
        .clk     (clk),
        .enable  (segments_ready | lane_busy[lane] | lane_done[lane] | ~rst_n
                  | (copy_share & (copy_start | copy_busy | copy_done))),
        .scan_en (scan_en),
        .gclk    (lane_clk[lane])
      );

      enc_lane u_lane (
        .clk            (lane_clk[lane]),
        .rst_n          (rst_n),
        .start          (segments_ready),
        .rans           (rans_q),
        .in_slot        (in_slot_q),
        .out_slot       (out_slot_q),
        .segment_start  (segment_start[lane*12 +: 12]),
        .segment_length (segment_length[lane*13 +: 13]),
        .busy           (lane_busy[lane]),
        .done           (lane_done[lane]),
        .stream_length  (stream_length[lane*13 +: 13]),
        .overrun        (overrun[lane]),
        .read_request   (enc_req[lane]),
        .read_slot      (enc_slot[lane]),
        .read_address   (enc_addr[lane*9 +: 9]),
        .read_grant     (enc_gnt[lane]),
        .read_valid     (enc_rvalid[lane]),
        .read_data      (enc_rdata[lane*64 +: 64]),
        .table_read     (table_read[lane]),
        .table_address  (table_address[lane*8 +: 8]),
        .table_data     (table_data[lane*64 +: 64]),
        .write_enable   (write_enable[lane]),
        .write_slot     (write_slot[lane]),
        .write_word     (write_word[lane*8 +: 8]),
        .write_data     (write_data[lane*64 +: 64])
      );

      enc_code_table u_code_table (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .read_clk      (lane_clk[lane]),
        .write_enable  (table_we),
        .write_address (table_addr),
        .write_data    (table_wdata),
        .read_enable   (table_read_here),
        .read_address  (table_address_here),
        .read_data     (table_data[lane*64 +: 64])
      );

      enc_output_buffer u_output_buffer (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .read_clk     (link_clk),
        .write_enable (write_enable[lane] | write_copy),
        .write_slot   (write_copy ? copy_write_slot : write_slot[lane]),
        .write_word   (write_copy ? copy_write_word : write_word[lane*8 +: 8]),
        .write_data   (write_copy ? copy_write_data : write_data[lane*64 +: 64]),
        .read_request (buffer_read[lane]),
        .read_slot    (buffer_slot),
        .read_row     (buffer_row),
        .read_grant   (buffer_grant[lane]),
        .read_data    (buffer_data[lane*128 +: 128])
      );
    end
  endgenerate

  enc_table_copy u_table_copy (
    .clk           (copy_clk),
    .rst_n         (rst_n),
    .start         (copy_start),
    .slot          (copy_slot),
    .rans          (copy_coder == 2'd2),
    .busy          (copy_busy),
    .done          (copy_done),
    .table_read    (copy_table_read),
    .table_address (copy_table_address),
    .table_length    (table_data[14:11]),
    .table_frequency (table_data[26:15]),
    .write_enable  (copy_write_enable),
    .write_slot    (copy_write_slot),
    .write_word    (copy_write_word),
    .write_data    (copy_write_data)
  );

  enc_link_out #(.LANES(LANES)) u_link_out (
    .clk              (link_clk),
    .rst_n            (rst_n),
    .slice_id         (slice_id),
    .frame_start      (frame_start),
    .frame_seq        (frame_seq),
    .frame_len        (frame_len),
    .frame_coder      (frame_coder),
    .frame_symbol     (frame_symbol),
    .frame_in_slot    (frame_in_slot),
    .frame_out_slot   (frame_out_slot),
    .frame_table_slot (frame_table_slot),
    .lane_length      (stream_length),
    .lane_overrun     (overrun),
    .frame_table_sent (frame_table_sent),
    .frame_done       (frame_done),
    .frame_busy       (frame_busy),
    .buffer_read      (buffer_read),
    .buffer_slot      (buffer_slot),
    .buffer_row       (buffer_row),
    .buffer_grant     (buffer_grant),
    .buffer_data      (buffer_data),
    .drn_req          (drn_req),
    .drn_slot         (drn_slot),
    .drn_addr         (drn_addr),
    .drn_gnt          (drn_gnt),
    .drn_rvalid       (drn_rvalid),
    .drn_rdata        (drn_rdata),
    .out_valid        (out_valid),
    .out_data         (out_data),
    .out_last         (out_last),
    .out_credit       (out_credit)
  );

endmodule
