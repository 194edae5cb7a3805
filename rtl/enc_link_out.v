module enc_link_out #(
  parameter LANES = 2
) (
  input                        clk,
  input                        rst_n,
  input      [2:0]             slice_id,
  input                        frame_start,
  input      [15:0]            frame_seq,
  input      [12:0]            frame_len,
  input      [1:0]             frame_coder,
  input      [7:0]             frame_symbol,
  input                        frame_in_slot,
  input                        frame_out_slot,
  input                        frame_table_slot,
  input      [LANES*13-1:0]    lane_length,
  input      [LANES-1:0]       lane_overrun,
  output reg                   frame_table_sent,
  output reg                   frame_done,
  output reg                   frame_busy,
  output     [LANES-1:0]       buffer_read,
  output                       buffer_slot,
  output     [6:0]             buffer_row,
  input      [LANES-1:0]       buffer_grant,
  input      [LANES*128-1:0]   buffer_data,
  output                       drn_req,
  output                       drn_slot,
  output     [7:0]             drn_addr,
  input                        drn_gnt,
  input                        drn_rvalid,
  input      [127:0]           drn_rdata,
  output reg                   out_valid,
  output reg [127:0]           out_data,
  output reg                   out_last,
  input                        out_credit
);

  localparam SECTIONS = LANES + 2;
  localparam [2:0] DEPTH = 3'd6;
  localparam [3:0] LANE_COUNT = LANES[3:0];

  // frame parameters
  reg  [15:0]            seq_q;
  reg  [12:0]            len_q;
  reg  [1:0]             coder_q;
  reg  [7:0]             symbol_q;
  reg                    in_slot_q;
  reg                    out_slot_q;
  reg                    table_slot_q;
  reg  [LANES*13-1:0]    stream_length_q;
  reg  [LANES-1:0]       overrun_q;

  wire                   segments_ready;
  wire [LANES*12-1:0]    segment_start;
  wire [LANES*13-1:0]    segment_length;

  reg                    lanes_ready;
  reg  [LANES-1:0]       raw_q;
  reg  [LANES*13-1:0]    length_q;
  reg  [LANES*9-1:0]     words_q;
  reg  [LANES*8-1:0]     row_q;
  reg  [LANES*4-1:0]     offset_q;
  reg  [127:0]           header;

  // sections are the header, the table and one per lane
  reg                    issuing;
  reg  [2:0]             section;
  reg  [SECTIONS-1:0]    section_active;
  reg  [2:0]             last_section;
  reg  [8:0]             read_index;
  reg  [8:0]             words;
  reg  [7:0]             row;
  reg  [12:0]            remaining;
  reg  [3:0]             offset;
  reg                    drain;
  reg  [2:0]             reserved;

  // read tags, two cycles to the data
  reg                    tag_valid_1;
  reg                    tag_emit_1;
  reg  [2:0]             tag_section_1;
  reg                    tag_drain_1;
  reg  [3:0]             tag_offset_1;
  reg  [4:0]             tag_bytes_1;
  reg                    tag_last_1;
  reg                    tag_table_1;
  reg                    tag_valid_2;
  reg                    tag_emit_2;
  reg  [2:0]             tag_section_2;
  reg                    tag_drain_2;
  reg  [3:0]             tag_offset_2;
  reg  [4:0]             tag_bytes_2;
  reg                    tag_last_2;
  reg                    tag_table_2;

  // realignment
  reg  [127:0]           current;
  reg  [127:0]           previous;
  reg                    align_valid_0;
  reg  [3:0]             align_offset_0;
  reg  [4:0]             align_bytes_0;
  reg                    align_last_0;
  reg                    align_table_0;
  reg                    align_valid_1;
  reg  [151:0]           align_data_1;
  reg  [1:0]             align_offset_1;
  reg  [4:0]             align_bytes_1;
  reg                    align_last_1;
  reg                    align_table_1;

  // output queue
  reg  [129:0]           queue [0:DEPTH-1];
  reg  [2:0]             queue_write;
  reg  [2:0]             queue_read;
  reg  [2:0]             queue_count;
  reg  [9:0]             credits;

  enc_segments #(.LANES(LANES)) u_segments (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (frame_start),
    .length         (frame_len),
    .ready          (segments_ready),
    .segment_start  (segment_start),
    .segment_length (segment_length)
  );

  always @(posedge clk) begin
    if (frame_start) begin
      seq_q <= frame_seq;
      len_q <= frame_len;
      coder_q <= frame_coder;
      symbol_q <= (frame_coder == 2'd3) ? frame_symbol : 8'd0;
      in_slot_q <= frame_in_slot;
      out_slot_q <= frame_out_slot;
      table_slot_q <= frame_table_slot;
      stream_length_q <= lane_length;
      overrun_q <= lane_overrun;
    end
  end

  // lane sections
  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : gen_lane
      wire        coded = (coder_q == 2'd1) | (coder_q == 2'd2);
      wire        raw = (coder_q == 2'd0) | (coded & overrun_q[lane]);
      wire [12:0] length = raw ? segment_length[lane*13 +: 13]
                         : coded ? stream_length_q[lane*13 +: 13]
                         : 13'd0;
      wire [8:0]  word_count = length[12:4] + {8'd0, |length[3:0]};
      wire [10:0] rans_start = 11'd0 - length[10:0];
      wire [11:0] raw_start = segment_start[lane*12 +: 12];

      always @(posedge clk) begin
        if (segments_ready) begin
          raw_q[lane] <= raw;
          length_q[lane*13 +: 13] <= length;
          words_q[lane*9 +: 9] <= word_count;
          if (raw) begin
            row_q[lane*8 +: 8] <= raw_start[11:4];
            offset_q[lane*4 +: 4] <= raw_start[3:0];
          end else if (coder_q == 2'd2) begin
            row_q[lane*8 +: 8] <= {1'b0, rans_start[10:4]};
            offset_q[lane*4 +: 4] <= rans_start[3:0];
          end else begin
            row_q[lane*8 +: 8] <= 8'd0;
            offset_q[lane*4 +: 4] <= 4'd0;
          end
        end
      end
    end
  endgenerate

  // frame length and header
  wire [8:0] table_words = (coder_q == 2'd1) ? 9'd8 : (coder_q == 2'd2) ? 9'd24 : 9'd0;
  reg  [9:0] frame_words;
  reg  [47:0] lane_fields;
  integer index;

  always @* begin
    frame_words = {1'b0, table_words} + 10'd1;
    lane_fields = 48'd0;
    for (index = 0; index < LANES; index = index + 1) begin
      frame_words = frame_words + {1'b0, words_q[index*9 +: 9]};
      lane_fields[index*16 +: 13] = length_q[index*13 +: 13];
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      lanes_ready <= 1'b0;
    else
      lanes_ready <= segments_ready;
  end

  always @(posedge clk) begin
    if (lanes_ready) begin
      header <= {6'd0, frame_words, lane_fields, 5'd0, {{(3-LANES){1'b0}}, raw_q},
                 symbol_q, 5'd0, slice_id, LANE_COUNT, 2'd0, coder_q, 3'd0, len_q, seq_q};
    end
  end

  // section parameters
  reg  [8:0]  next_words;
  reg  [7:0]  next_row;
  reg  [12:0] next_remaining;
  reg  [3:0]  next_offset;
  reg         next_drain;
  reg  [2:0]  next_section;
  reg         next_found;

  always @* begin
    next_found = 1'b0;
    next_section = section;
    for (index = SECTIONS - 1; index >= 0; index = index - 1)
      if ((index > section) && section_active[index]) begin
        next_found = 1'b1;
        next_section = index[2:0];
      end
    next_words = (next_section == 3'd0) ? 9'd1 : table_words;
    next_row = 8'd0;
    next_remaining = (next_section == 3'd0) ? 13'd16 : {table_words, 4'd0};
    next_offset = 4'd0;
    next_drain = 1'b0;
    for (index = 0; index < LANES; index = index + 1)
      if ({29'd0, next_section} == index + 2) begin
        next_words = words_q[index*9 +: 9];
        next_row = row_q[index*8 +: 8];
        next_remaining = length_q[index*13 +: 13];
        next_offset = offset_q[index*4 +: 4];
        next_drain = raw_q[index];
      end
  end

  // read issue
  wire       emit = (read_index != 9'd0);
  wire       want = issuing & (~emit | (reserved != DEPTH));
  wire       header_section = (section == 3'd0);
  wire [2:0] buffer_lane = (section == 3'd1) ? 3'd0 : section - 3'd2;
  reg        buffer_granted;

  always @* begin
    buffer_granted = 1'b0;
    for (index = 0; index < LANES; index = index + 1)
      if ({29'd0, buffer_lane} == index)
        buffer_granted = buffer_grant[index];
  end

  wire       granted = header_section | (drain ? drn_gnt : buffer_granted);
  wire       take = want & granted;
  wire       section_end = (read_index == words);
  wire [4:0] valid_bytes = (remaining >= 13'd16) ? 5'd16 : {1'b0, remaining[3:0]};

  genvar reader;
  generate
    for (reader = 0; reader < LANES; reader = reader + 1) begin : gen_reader
      assign buffer_read[reader] = want & ~header_section & ~drain & (buffer_lane == reader);
    end
  endgenerate

  assign buffer_slot = (section == 3'd1) ? table_slot_q : out_slot_q;
  assign buffer_row = row[6:0];
  assign drn_req = want & ~header_section & drain;
  assign drn_slot = in_slot_q;
  assign drn_addr = row;

  wire pop = (queue_count != 3'd0) & (credits != 10'd0);

  always @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      section <= 3'd0;
      read_index <= 9'd0;
      words <= 9'd0;
      row <= 8'd0;
      remaining <= 13'd0;
      offset <= 4'd0;
      drain <= 1'b0;
      reserved <= 3'd0;
      section_active <= {SECTIONS{1'b0}};
      last_section <= 3'd0;
    end else begin
      reserved <= reserved + {2'd0, take & emit} - {2'd0, pop};
      if (lanes_ready) begin
        section_active[0] <= 1'b1;
        section_active[1] <= (coder_q == 2'd1) | (coder_q == 2'd2);
        last_section <= ((coder_q == 2'd1) | (coder_q == 2'd2)) ? 3'd1 : 3'd0;
        for (index = 0; index < LANES; index = index + 1) begin
          section_active[index+2] <= (words_q[index*9 +: 9] != 9'd0);
          if (words_q[index*9 +: 9] != 9'd0)
            last_section <= index[2:0] + 3'd2;
        end
        issuing <= 1'b1;
        section <= 3'd0;
        read_index <= 9'd0;
        words <= 9'd1;
        row <= 8'd0;
        remaining <= 13'd16;
        offset <= 4'd0;
        drain <= 1'b0;
      end else if (take) begin
        if (section_end) begin
          issuing <= next_found;
          section <= next_section;
          read_index <= 9'd0;
          words <= next_words;
          row <= next_row;
          remaining <= next_remaining;
          offset <= next_offset;
          drain <= next_drain;
        end else begin
          read_index <= read_index + 9'd1;
          row <= row + 8'd1;
          if (emit)
            remaining <= remaining - 13'd16;
        end
      end
    end
  end

  // tags
  always @(posedge clk) begin
    if (!rst_n) begin
      tag_valid_1 <= 1'b0;
      tag_valid_2 <= 1'b0;
    end else begin
      tag_valid_1 <= take;
      tag_valid_2 <= tag_valid_1;
    end
  end

  always @(posedge clk) begin
    tag_emit_1 <= emit;
    tag_section_1 <= section;
    tag_drain_1 <= drain;
    tag_offset_1 <= offset;
    tag_bytes_1 <= valid_bytes;
    tag_last_1 <= emit & section_end & (section == last_section);
    tag_table_1 <= emit & section_end & (section == (section_active[1] ? 3'd1 : 3'd0));
    tag_emit_2 <= tag_emit_1;
    tag_section_2 <= tag_section_1;
    tag_drain_2 <= tag_drain_1;
    tag_offset_2 <= tag_offset_1;
    tag_bytes_2 <= tag_bytes_1;
    tag_last_2 <= tag_last_1;
    tag_table_2 <= tag_table_1;
  end

  // returned word
  reg  [127:0] returned;

  always @* begin
    returned = header;
    if (tag_drain_2)
      returned = drn_rdata;
    else if (tag_section_2 == 3'd1)
      returned = buffer_data[127:0];
    for (index = 0; index < LANES; index = index + 1)
      if (!tag_drain_2 && ({29'd0, tag_section_2} == index + 2))
        returned = buffer_data[index*128 +: 128];
  end
  wire         arrived = tag_valid_2 & (~tag_drain_2 | drn_rvalid);

  always @(posedge clk) begin
    if (arrived) begin
      current <= returned;
      previous <= current;
    end
    align_offset_0 <= tag_offset_2;
    align_bytes_0 <= tag_bytes_2;
    align_last_0 <= tag_last_2;
    align_table_0 <= tag_table_2;
  end

  // an output word is bytes offset to offset+15 of the previous and current words, so the last current byte is never used
  wire [247:0] window = {current[119:0], previous};
  reg  [151:0] coarse;

  always @* begin
    case (align_offset_0[3:2])
      2'd0:    coarse = window[151:0];
      2'd1:    coarse = window[183:32];
      2'd2:    coarse = window[215:64];
      default: coarse = window[247:96];
    endcase
  end
  wire [151:0] fine = align_data_1 >> {align_offset_1, 3'd0};
  reg  [127:0] masked;

  always @* begin
    for (index = 0; index < 16; index = index + 1)
      masked[index*8 +: 8] = (index < align_bytes_1) ? fine[index*8 +: 8] : 8'd0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      align_valid_0 <= 1'b0;
      align_valid_1 <= 1'b0;
    end else begin
      align_valid_0 <= arrived & tag_emit_2;
      align_valid_1 <= align_valid_0;
    end
  end

  always @(posedge clk) begin
    align_data_1 <= coarse;
    align_offset_1 <= align_offset_0[1:0];
    align_bytes_1 <= align_bytes_0;
    align_last_1 <= align_last_0;
    align_table_1 <= align_table_0;
  end

  // queue and link
  always @(posedge clk) begin
    if (align_valid_1)
      queue[queue_write] <= {align_table_1, align_last_1, masked};
  end

  reg  [129:0] head;

  always @* begin
    head = queue[0];
    for (index = 1; index < DEPTH; index = index + 1)
      if ({29'd0, queue_read} == index)
        head = queue[index];
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 3'd0;
      queue_read <= 3'd0;
      queue_count <= 3'd0;
      credits <= 10'd0;
      out_valid <= 1'b0;
      out_data <= 128'd0;
      out_last <= 1'b0;
      frame_done <= 1'b0;
      frame_table_sent <= 1'b0;
      frame_busy <= 1'b0;
    end else begin
      if (align_valid_1)
        queue_write <= (queue_write == DEPTH - 3'd1) ? 3'd0 : queue_write + 3'd1;
      if (pop)
        queue_read <= (queue_read == DEPTH - 3'd1) ? 3'd0 : queue_read + 3'd1;
      queue_count <= queue_count + {2'd0, align_valid_1} - {2'd0, pop};
      credits <= credits + {9'd0, out_credit} - {9'd0, pop};
      out_valid <= pop;
      out_data <= pop ? head[127:0] : 128'd0;
      out_last <= pop & head[128];
      frame_done <= pop & head[128];
      frame_table_sent <= pop & head[129];
      if (frame_start)
        frame_busy <= 1'b1;
      else if (frame_done)
        frame_busy <= 1'b0;
    end
  end

endmodule
