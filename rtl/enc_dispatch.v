module enc_dispatch (
  input          clk,
  input          rst_n,
  input  [255:0] s_lit_tdata,
  input  [31:0]  s_lit_tkeep,
  input          s_lit_tlast,
  input          s_lit_tvalid,
  output         s_lit_tready,
  input  [7:0]   slice_mask,
  input  [1:0]   coder_mode,
  input  [7:0]   slice_idle,
  input  [7:0]   slice_in_credit,
  output [7:0]   bus_valid,
  output [127:0] bus_data,
  output [4:0]   bus_bytes,
  output         bus_last,
  output [1:0]   bus_mode,
  output [15:0]  bus_seq,
  output [7:0]   slice_wake,
  output [7:0]   slice_hold,
  output         deal_valid,
  output [2:0]   deal_slice,
  input          deal_pop,
  output         block_in,
  output [5:0]   bytes_in,
  output         literal_open,
  output         dispatch_empty,
  output         keep_error
);

  // cycles from the target choice to the first word, so that the slice
  // gate is open at least four cycles before the word reaches the slice
  localparam [2:0] LEAD = 3'd4;
  localparam [6:0] LAST_BEAT = 7'd127;

  function [4:0] count_bytes;
    input [15:0] keep;
    integer position;
    begin
      count_bytes = 5'd0;
      for (position = 0; position < 16; position = position + 1)
        count_bytes = count_bytes + {4'd0, keep[position]};
    end
  endfunction

  // slices reporting idle after the core reset
  reg [5:0] settle_q;
  reg [7:0] hold_q;

  wire settled = &settle_q;
  wire open = (hold_q == 8'd0);

  always @(posedge clk) begin
    if (!rst_n)
      settle_q <= 6'd0;
    else if (!settled)
      settle_q <= settle_q + 6'd1;
  end

  // status seen before the settle time may predate the slice reset
  always @(posedge clk) begin
    if (!rst_n)
      hold_q <= 8'hff;
    else if (settled)
      hold_q <= hold_q & ~slice_idle;
  end

  // pin registers
  reg         tready_q;
  reg [7:0]   mask_seen_q;
  reg [1:0]   mode_seen_q;
  reg         beat_valid_q;
  reg [255:0] beat_data_q;
  reg [31:0]  beat_keep_q;
  reg         beat_last_q;
  reg [7:0]   beat_mask_q;
  reg [1:0]   beat_mode_q;

  wire accept = s_lit_tvalid && tready_q;

  always @(posedge clk) begin
    if (!rst_n)
      beat_valid_q <= 1'b0;
    else
      beat_valid_q <= accept;
  end

  always @(posedge clk) begin
    if (accept) begin
      beat_data_q <= s_lit_tdata;
      beat_keep_q <= s_lit_tkeep;
      beat_last_q <= s_lit_tlast;
      beat_mask_q <= mask_seen_q;
      beat_mode_q <= mode_seen_q;
    end
  end

  // block cutting
  reg [6:0] beats_q;
  reg [6:0] beats_next;

  wire [4:0] beat_low = count_bytes(beat_keep_q[15:0]);
  wire [4:0] beat_high = count_bytes(beat_keep_q[31:16]);
  wire block_open = (beats_q != 7'd0);
  wire beat_empty = (beat_keep_q == 32'd0);
  wire beat_drop = beat_empty && (!beat_last_q || !block_open);
  wire beat_marker = beat_empty && beat_last_q && block_open;
  wire beat_first = !beat_empty && !block_open;
  wire beat_final = !beat_empty && (beat_last_q || (beats_q == LAST_BEAT));
  wire push = beat_valid_q && !beat_drop;

  always @(*) begin
    beats_next = beats_q;
    if (push) begin
      if (beat_marker || beat_final)
        beats_next = 7'd0;
      else
        beats_next = beats_q + 7'd1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      beats_q <= 7'd0;
    else if (push)
      beats_q <= beats_next;
  end

  // beat queue, two entries
  localparam ENTRY_BITS = 256 + 5 + 5 + 1 + 1 + 1 + 8 + 2;

  reg                  write_pointer_q;
  reg                  read_pointer_q;
  reg [1:0]            queue_count_q;
  reg [ENTRY_BITS-1:0] entry_even_q;
  reg [ENTRY_BITS-1:0] entry_odd_q;

  wire [ENTRY_BITS-1:0] entry_in = {beat_mode_q, beat_mask_q, beat_marker, beat_final, beat_first, beat_high, beat_low, beat_data_q};

  always @(posedge clk) begin
    if (push && !write_pointer_q)
      entry_even_q <= entry_in;
  end

  always @(posedge clk) begin
    if (push && write_pointer_q)
      entry_odd_q <= entry_in;
  end

  wire [ENTRY_BITS-1:0] head = read_pointer_q ? entry_odd_q : entry_even_q;
  wire         head_ready = (queue_count_q != 2'd0);
  wire [255:0] head_data = head[255:0];
  wire [4:0]   head_low = head[260:256];
  wire [4:0]   head_high = head[265:261];
  wire         head_first = head[266];
  wire         head_final = head[267];
  wire         head_marker = head_ready && head[268];
  wire [7:0]   head_mask = head[276:269];
  wire [1:0]   head_mode = head[278:277];

  // splitting beats into words
  reg        half_q;
  reg        active_q;
  reg        pending_q;
  reg [2:0]  target_q;
  reg [2:0]  last_target_q;
  reg [2:0]  lead_q;
  reg [1:0]  block_mode_q;
  reg [15:0] block_seq_q;
  reg [15:0] seq_q;
  reg [1:0]  credit_q [0:7];

  wire [1:0] target_credit = credit_q[target_q];
  wire select = head_ready && head_first && !active_q && !pending_q;
  wire start = pending_q && (target_credit != 2'd0) && (lead_q == LEAD);
  wire emit = head_ready && !head_marker && (active_q || start);
  wire beat_done = half_q || (head_high == 5'd0);
  wire word_final = head_final && beat_done;
  wire pop = (emit && beat_done) || head_marker;
  wire [127:0] word_data = half_q ? head_data[255:128] : head_data[127:0];
  wire [4:0] word_bytes = half_q ? head_high : head_low;

  // next enabled slice above the previous one
  reg [2:0] offset;
  wire [15:0] mask_twice = {head_mask, head_mask};
  wire [3:0] rotate_base = {1'b0, last_target_q} + 4'd1;
  wire [7:0] rotated = mask_twice[rotate_base +: 8];
  wire [2:0] next_target = last_target_q + 3'd1 + offset;

  always @(*) begin
    casez (rotated)
      8'b???????1: offset = 3'd0;
      8'b??????10: offset = 3'd1;
      8'b?????100: offset = 3'd2;
      8'b????1000: offset = 3'd3;
      8'b???10000: offset = 3'd4;
      8'b??100000: offset = 3'd5;
      8'b?1000000: offset = 3'd6;
      default:     offset = 3'd7;
    endcase
  end

  always @(posedge clk) begin
    if (!rst_n)
      queue_count_q <= 2'd0;
    else if (push && !pop)
      queue_count_q <= queue_count_q + 2'd1;
    else if (pop && !push)
      queue_count_q <= queue_count_q - 2'd1;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= 1'b0;
      read_pointer_q <= 1'b0;
    end else begin
      if (push)
        write_pointer_q <= !write_pointer_q;
      if (pop)
        read_pointer_q <= !read_pointer_q;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      half_q <= 1'b0;
      active_q <= 1'b0;
    end else if (emit) begin
      half_q <= !beat_done;
      active_q <= !word_final;
    end else if (head_marker) begin
      active_q <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      lead_q <= 3'd0;
    end else if (select) begin
      pending_q <= 1'b1;
      lead_q <= 3'd0;
    end else if (start) begin
      pending_q <= 1'b0;
    end else if (pending_q && (lead_q != LEAD)) begin
      lead_q <= lead_q + 3'd1;
    end
  end

  always @(posedge clk) begin
    if (select)
      target_q <= next_target;
  end

  // a block takes its sequence number and mode with its first word
  always @(posedge clk) begin
    if (!rst_n) begin
      last_target_q <= 3'd7;
      seq_q <= 16'd0;
    end else if (start) begin
      last_target_q <= target_q;
      seq_q <= seq_q + 16'd1;
    end
  end

  always @(posedge clk) begin
    if (start) begin
      block_seq_q <= seq_q;
      block_mode_q <= head_mode;
    end
  end

  // input slot credits
  genvar slice;
  generate
    for (slice = 0; slice < 8; slice = slice + 1) begin : gen_credit
      wire take = start && (target_q == slice);
      wire give = slice_in_credit[slice] && !hold_q[slice];

      always @(posedge clk) begin
        if (!rst_n)
          credit_q[slice] <= 2'd2;
        else if (take && !give)
          credit_q[slice] <= credit_q[slice] - 2'd1;
        else if (give && !take)
          credit_q[slice] <= credit_q[slice] + 2'd1;
      end
    end
  endgenerate

  // the last word of a block waits here until the next word or an empty
  // closing beat shows whether it ends the block
  reg         word_valid_q;
  reg [127:0] word_data_q;
  reg [4:0]   word_bytes_q;
  reg         word_final_q;
  reg [2:0]   word_slice_q;

  wire release_word = word_valid_q && (word_final_q || emit || head_marker);
  wire release_last = word_final_q || head_marker;

  always @(posedge clk) begin
    if (!rst_n)
      word_valid_q <= 1'b0;
    else if (emit)
      word_valid_q <= 1'b1;
    else if (release_word)
      word_valid_q <= 1'b0;
  end

  always @(posedge clk) begin
    if (emit) begin
      word_data_q <= word_data;
      word_bytes_q <= word_bytes;
      word_final_q <= word_final;
      word_slice_q <= target_q;
    end
  end

  // broadcast bus register
  reg [7:0]   bus_valid_q;
  reg [127:0] bus_data_q;
  reg [4:0]   bus_bytes_q;
  reg         bus_last_q;
  reg [1:0]   bus_mode_q;
  reg [15:0]  bus_seq_q;

  always @(posedge clk) begin
    if (!rst_n)
      bus_valid_q <= 8'd0;
    else if (release_word)
      bus_valid_q <= 8'd1 << word_slice_q;
    else
      bus_valid_q <= 8'd0;
  end

  always @(posedge clk) begin
    if (release_word) begin
      bus_data_q <= word_data_q;
      bus_bytes_q <= word_bytes_q;
      bus_last_q <= release_last;
      bus_mode_q <= block_mode_q;
      bus_seq_q <= block_seq_q;
    end
  end

  // slice clock requests, decoded here and registered again at each gate
  reg [7:0] wake_q;
  reg [7:0] wake_next;
  integer index;

  always @(*) begin
    for (index = 0; index < 8; index = index + 1)
      wake_next[index] = (pending_q && (target_q == index[2:0])) || (credit_q[index] != 2'd2);
  end

  always @(posedge clk) begin
    if (!rst_n)
      wake_q <= 8'd0;
    else
      wake_q <= wake_next;
  end

  // deal order for the merger, two blocks per slice
  reg [3:0]  deal_write_q;
  reg [3:0]  deal_read_q;
  reg [4:0]  deal_count_q;
  wire [47:0] deal_all;

  genvar place;
  generate
    for (place = 0; place < 16; place = place + 1) begin : gen_deal
      reg [2:0] deal_q;

      always @(posedge clk) begin
        if (start && (deal_write_q == place))
          deal_q <= target_q;
      end

      assign deal_all[3*place +: 3] = deal_q;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      deal_write_q <= 4'd0;
      deal_read_q <= 4'd0;
    end else begin
      if (start)
        deal_write_q <= deal_write_q + 4'd1;
      if (deal_pop)
        deal_read_q <= deal_read_q + 4'd1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      deal_count_q <= 5'd0;
    else if (start && !deal_pop)
      deal_count_q <= deal_count_q + 5'd1;
    else if (deal_pop && !start)
      deal_count_q <= deal_count_q - 5'd1;
  end

  // ready at most every other cycle, and only with room for the beat
  wire [2:0] queue_after = {1'b0, queue_count_q} + {2'd0, push} - {2'd0, pop};
  wire room = (queue_after <= 3'd1);
  wire may_start = (beats_next != 7'd0) || (slice_mask != 8'd0);
  wire tready_next = open && room && may_start && !accept;

  always @(posedge clk) begin
    if (!rst_n)
      tready_q <= 1'b0;
    else
      tready_q <= tready_next;
  end

  // mask and mode as seen by a beat taken in the next cycle
  always @(posedge clk) begin
    if (tready_next) begin
      mask_seen_q <= slice_mask;
      mode_seen_q <= coder_mode;
    end
  end

  // counter events
  reg       block_in_q;
  reg [5:0] bytes_in_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      block_in_q <= 1'b0;
      bytes_in_q <= 6'd0;
    end else begin
      block_in_q <= push && beat_first;
      bytes_in_q <= beat_valid_q ? ({1'b0, beat_low} + {1'b0, beat_high}) : 6'd0;
    end
  end

  // a beat with bytes whose keep is not all ones, or on the last beat not a run from bit 0
  wire keep_full = &beat_keep_q;
  wire keep_hole = |(beat_keep_q[31:1] & ~beat_keep_q[30:0]);
  wire keep_malformed = beat_last_q ? keep_hole : (!keep_full && !beat_empty);

  assign s_lit_tready = tready_q;
  assign bus_valid = bus_valid_q;
  assign bus_data = bus_data_q;
  assign bus_bytes = bus_bytes_q;
  assign bus_last = bus_last_q;
  assign bus_mode = bus_mode_q;
  assign bus_seq = bus_seq_q;
  assign slice_wake = wake_q;
  assign slice_hold = hold_q;
  assign deal_valid = (deal_count_q != 5'd0);
  assign deal_slice = deal_all[3*deal_read_q +: 3];
  assign block_in = block_in_q;
  assign bytes_in = bytes_in_q;
  assign literal_open = open;
  assign keep_error = beat_valid_q && keep_malformed;
  assign dispatch_empty = !beat_valid_q && (beats_q == 7'd0) && (queue_count_q == 2'd0) && !pending_q && !active_q && !word_valid_q && (bus_valid_q == 8'd0) && (deal_count_q == 5'd0);

endmodule
