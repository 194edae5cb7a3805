module enc_lane (
  input             clk,
  input             rst_n,
  input             start,
  input             rans,
  input             in_slot,
  input             out_slot,
  input      [11:0] segment_start,
  input      [12:0] segment_length,
  output reg        busy,
  output reg        done,
  output     [12:0] stream_length,
  output            overrun,
  output            read_request,
  output            read_slot,
  output     [8:0]  read_address,
  input             read_grant,
  input             read_valid,
  input      [63:0] read_data,
  output            table_read,
  output     [7:0]  table_address,
  input      [63:0] table_data,
  output            write_enable,
  output            write_slot,
  output     [7:0]  write_word,
  output     [63:0] write_data
);

  reg        active;
  reg        rans_q;
  reg        in_slot_q;
  reg        finish_sent;

  // word fetch
  reg [9:0]  words_left;
  reg [8:0]  fetch_address;
  reg [2:0]  reserved;

  // prefetch queue of four words
  reg [63:0] queue [0:3];
  reg [1:0]  write_pointer;
  reg [1:0]  read_pointer;
  reg [2:0]  queue_count;

  // byte walk
  reg [11:0] byte_address;
  reg [12:0] bytes_left;
  reg [1:0]  position;

  // symbol and table stages
  reg        symbol_valid_1;
  reg        finish_1;
  reg [7:0]  symbol_1;
  reg        symbol_valid_2;
  reg        finish_2;
  reg        symbol_valid_3;
  reg        finish_3;

  wire [1:0]  phase;
  wire [1:0]  huffman_count;
  wire [15:0] huffman_bytes;
  wire        huffman_finished;
  wire [1:0]  rans_count;
  wire [15:0] rans_bytes;
  wire        rans_finished;
  wire        packer_done;

  wire [11:0] last_byte = segment_start + segment_length[11:0] - 12'd1;
  wire [9:0]  word_span = {1'b0, last_byte[11:3]} - {1'b0, segment_start[11:3]} + 10'd1;

  wire [63:0] head = queue[read_pointer];
  wire [7:0]  head_byte = head[byte_address[2:0]*8 +: 8];
  wire        word_end = rans_q ? (byte_address[2:0] == 3'd0) : (byte_address[2:0] == 3'd7);
  wire        fetch = read_request & read_grant;

  // an rANS byte meets the state ring four cycles after issue, one full turn, so it waits for its own state now
  wire        issue = active & (bytes_left != 13'd0) & (queue_count != 3'd0) & (~rans_q | (position == phase));
  wire        pop = issue & (word_end | (bytes_left == 13'd1));

  assign read_request = active & (words_left != 10'd0) & (reserved != 3'd4);
  assign read_slot = in_slot_q;
  assign read_address = fetch_address;
  assign table_read = symbol_valid_1;
  assign table_address = symbol_1;

  always @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      finish_sent <= 1'b0;
      words_left <= 10'd0;
      reserved <= 3'd0;
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      queue_count <= 3'd0;
      bytes_left <= 13'd0;
      symbol_valid_1 <= 1'b0;
      finish_1 <= 1'b0;
      symbol_valid_2 <= 1'b0;
      finish_2 <= 1'b0;
      symbol_valid_3 <= 1'b0;
      finish_3 <= 1'b0;
    end else if (start) begin
      active <= (segment_length != 13'd0);
      busy <= 1'b1;
      done <= (segment_length == 13'd0);
      finish_sent <= 1'b0;
      words_left <= (segment_length == 13'd0) ? 10'd0 : word_span;
      reserved <= 3'd0;
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      queue_count <= 3'd0;
      bytes_left <= segment_length;
      symbol_valid_1 <= 1'b0;
      finish_1 <= 1'b0;
      symbol_valid_2 <= 1'b0;
      finish_2 <= 1'b0;
      symbol_valid_3 <= 1'b0;
      finish_3 <= 1'b0;
    end else begin
      done <= packer_done;
      if (packer_done) begin
        active <= 1'b0;
        busy <= 1'b0;
      end else if (done) begin
        busy <= 1'b0;
      end

      if (fetch)
        words_left <= words_left - 10'd1;
      reserved <= reserved + {2'd0, fetch} - {2'd0, pop};

      if (read_valid)
        write_pointer <= write_pointer + 2'd1;
      if (pop)
        read_pointer <= read_pointer + 2'd1;
      queue_count <= queue_count + {2'd0, read_valid} - {2'd0, pop};

      if (issue)
        bytes_left <= bytes_left - 13'd1;

      symbol_valid_1 <= issue;
      finish_1 <= active & (bytes_left == 13'd0) & ~finish_sent;
      if (active & (bytes_left == 13'd0))
        finish_sent <= 1'b1;
      symbol_valid_2 <= symbol_valid_1;
      finish_2 <= finish_1;
      symbol_valid_3 <= symbol_valid_2;
      finish_3 <= finish_2;
    end
  end

  always @(posedge clk) begin
    if (start) begin
      rans_q <= rans;
      in_slot_q <= in_slot;
      fetch_address <= rans ? last_byte[11:3] : segment_start[11:3];
      byte_address <= rans ? last_byte : segment_start;
      position <= last_byte[1:0] - segment_start[1:0];
    end else begin
      if (fetch)
        fetch_address <= rans_q ? fetch_address - 9'd1 : fetch_address + 9'd1;
      if (issue) begin
        byte_address <= rans_q ? byte_address - 12'd1 : byte_address + 12'd1;
        position <= position - 2'd1;
      end
    end
    if (read_valid)
      queue[write_pointer] <= read_data;
    symbol_1 <= head_byte;
  end

  enc_huffman_coder u_huffman (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .symbol_valid (symbol_valid_3 & ~rans_q),
    .code         (table_data[10:0]),
    .code_length  (table_data[14:11]),
    .finish       (finish_3 & ~rans_q),
    .byte_count   (huffman_count),
    .bytes        (huffman_bytes),
    .finished     (huffman_finished)
  );

  enc_rans_coder u_rans (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .symbol_valid (symbol_valid_3 & rans_q),
    .frequency    (table_data[26:15]),
    .cumulative   (table_data[38:27]),
    .reciprocal   (table_data[63:39]),
    .finish       (finish_3 & rans_q),
    .phase        (phase),
    .byte_count   (rans_count),
    .bytes        (rans_bytes),
    .finished     (rans_finished)
  );

  enc_packer u_packer (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .downward     (rans),
    .slot         (out_slot),
    .byte_count   (rans_q ? rans_count : huffman_count),
    .bytes        (rans_q ? rans_bytes : huffman_bytes),
    .finish       (rans_q ? rans_finished : huffman_finished),
    .write_enable (write_enable),
    .write_slot   (write_slot),
    .write_word   (write_word),
    .write_data   (write_data),
    .length       (stream_length),
    .overrun      (overrun),
    .done         (packer_done)
  );

endmodule
