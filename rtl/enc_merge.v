module enc_merge (
  input          clk,
  input          rst_n,
  input          deal_valid,
  input  [2:0]   deal_slice,
  output         deal_pop,
  output [7:0]   slice_credit,
  input          collect_valid,
  input  [127:0] collect_data,
  output [255:0] m_enc_tdata,
  output [31:0]  m_enc_tkeep,
  output         m_enc_tlast,
  output         m_enc_tvalid,
  input          m_enc_tready,
  output         frame_out,
  output [1:0]   words_out,
  output         merge_empty
);

  localparam [5:0] WORD_ROOM = 6'd16;

  // merge bus input register
  reg         in_valid_q;
  reg [127:0] in_data_q;

  always @(posedge clk) begin
    if (!rst_n)
      in_valid_q <= 1'b0;
    else
      in_valid_q <= collect_valid;
  end

  always @(posedge clk) begin
    if (collect_valid)
      in_data_q <= collect_data;
  end

  // frame in progress
  reg        frame_q;
  reg        header_q;
  reg [2:0]  slice_q;
  reg [15:0] credit_left_q;
  reg [15:0] words_left_q;
  reg [4:0]  outstanding_q;

  // a word without an outstanding credit is left over from before a core
  // reset and is dropped
  wire arrive = in_valid_q && (outstanding_q != 5'd0);
  wire [15:0] header_length = in_data_q[127:112];
  wire header_word = arrive && header_q;
  wire word_last = header_q ? (header_length <= 16'd1) : (words_left_q == 16'd1);
  wire frame_done = arrive && word_last;
  wire frame_start = !frame_q && deal_valid;

  // beat queue, filled a half at a time
  reg [2:0]   write_pointer_q;
  reg [2:0]   read_pointer_q;
  reg [3:0]   count_q;
  reg         half_q;

  wire commit = arrive && (half_q || word_last);
  wire [5:0] word_free = WORD_ROOM - {1'b0, count_q, 1'b0} - {5'd0, half_q};
  wire room = ({1'b0, outstanding_q} + 6'd1) <= word_free;
  wire send_credit = frame_q && (credit_left_q != 16'd0) && room;

  always @(posedge clk) begin
    if (!rst_n) begin
      frame_q <= 1'b0;
      header_q <= 1'b0;
    end else if (frame_start) begin
      frame_q <= 1'b1;
      header_q <= 1'b1;
    end else if (frame_done) begin
      frame_q <= 1'b0;
      header_q <= 1'b0;
    end else if (header_word) begin
      header_q <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (frame_start)
      slice_q <= deal_slice;
  end

  // one credit for the header, the rest once its length is known
  always @(posedge clk) begin
    if (!rst_n)
      credit_left_q <= 16'd0;
    else if (frame_start)
      credit_left_q <= 16'd1;
    else if (header_word && (header_length > 16'd1))
      credit_left_q <= header_length - 16'd1;
    else if (send_credit)
      credit_left_q <= credit_left_q - 16'd1;
  end

  always @(posedge clk) begin
    if (header_word)
      words_left_q <= header_length - 16'd1;
    else if (arrive)
      words_left_q <= words_left_q - 16'd1;
  end

  always @(posedge clk) begin
    if (!rst_n)
      outstanding_q <= 5'd0;
    else if (send_credit && !arrive)
      outstanding_q <= outstanding_q + 5'd1;
    else if (arrive && !send_credit)
      outstanding_q <= outstanding_q - 5'd1;
  end

  reg [7:0] credit_q;

  always @(posedge clk) begin
    if (!rst_n)
      credit_q <= 8'd0;
    else if (send_credit)
      credit_q <= 8'd1 << slice_q;
    else
      credit_q <= 8'd0;
  end

  // queue entries, each with its own write enables
  wire [1023:0] queue_low;
  wire [1023:0] queue_high;
  wire [7:0]    queue_last;
  wire [7:0]    queue_single;

  genvar entry;
  generate
    for (entry = 0; entry < 8; entry = entry + 1) begin : gen_entry
      reg [127:0] low_q;
      reg [127:0] high_q;
      reg         last_q;
      reg         single_q;

      wire selected = (write_pointer_q == entry);

      always @(posedge clk) begin
        if (arrive && !half_q && selected)
          low_q <= in_data_q;
      end

      always @(posedge clk) begin
        if (arrive && half_q && selected)
          high_q <= in_data_q;
      end

      always @(posedge clk) begin
        if (commit && selected) begin
          last_q <= word_last;
          single_q <= !half_q;
        end
      end

      assign queue_low[128*entry +: 128] = low_q;
      assign queue_high[128*entry +: 128] = high_q;
      assign queue_last[entry] = last_q;
      assign queue_single[entry] = single_q;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      half_q <= 1'b0;
      write_pointer_q <= 3'd0;
    end else if (commit) begin
      half_q <= 1'b0;
      write_pointer_q <= write_pointer_q + 3'd1;
    end else if (arrive) begin
      half_q <= 1'b1;
    end
  end

  // output register, held while the stream is not ready
  reg         tvalid_q;
  reg [255:0] tdata_q;
  reg         tlast_q;
  reg         tkeep_high_q;

  wire head_ready = (count_q != 4'd0);
  wire load = !tvalid_q || m_enc_tready;
  wire pop = load && head_ready;
  wire head_single = queue_single[read_pointer_q];
  wire head_last = queue_last[read_pointer_q];
  wire [127:0] head_low = queue_low[128*read_pointer_q +: 128];
  wire [127:0] head_high = queue_high[128*read_pointer_q +: 128];

  always @(posedge clk) begin
    if (!rst_n)
      tvalid_q <= 1'b0;
    else if (load)
      tvalid_q <= head_ready;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      tlast_q <= 1'b0;
      tkeep_high_q <= 1'b0;
    end else if (pop) begin
      tlast_q <= head_last;
      tkeep_high_q <= !head_single;
    end
  end

  always @(posedge clk) begin
    if (pop)
      tdata_q <= {head_single ? 128'd0 : head_high, head_low};
  end

  always @(posedge clk) begin
    if (!rst_n)
      read_pointer_q <= 3'd0;
    else if (pop)
      read_pointer_q <= read_pointer_q + 3'd1;
  end

  always @(posedge clk) begin
    if (!rst_n)
      count_q <= 4'd0;
    else if (commit && !pop)
      count_q <= count_q + 4'd1;
    else if (pop && !commit)
      count_q <= count_q - 4'd1;
  end

  // beats taken, for the counters
  reg       frame_out_q;
  reg [1:0] words_out_q;

  wire taken = tvalid_q && m_enc_tready;

  always @(posedge clk) begin
    if (!rst_n) begin
      frame_out_q <= 1'b0;
      words_out_q <= 2'd0;
    end else begin
      frame_out_q <= taken && tlast_q;
      words_out_q <= taken ? (tkeep_high_q ? 2'd2 : 2'd1) : 2'd0;
    end
  end

  assign deal_pop = frame_done;
  assign slice_credit = credit_q;
  assign m_enc_tdata = tdata_q;
  assign m_enc_tkeep = {{16{tkeep_high_q}}, 16'hffff};
  assign m_enc_tlast = tlast_q;
  assign m_enc_tvalid = tvalid_q;
  assign frame_out = frame_out_q;
  assign words_out = words_out_q;
  assign merge_empty = !frame_q && !in_valid_q && (count_q == 4'd0) && !half_q && !tvalid_q;

endmodule
