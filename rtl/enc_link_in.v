module enc_link_in (
  input              clk,
  input              rst_n,
  input              scan_en,
  input              in_valid,
  input      [127:0] in_data,
  input      [4:0]   in_bytes,
  input              in_last,
  input      [1:0]   in_mode,
  input      [15:0]  in_seq,
  output             wr_valid,
  output             wr_slot,
  output     [7:0]   wr_index,
  output     [127:0] wr_data,
  output             fill_done,
  output             fill_slot,
  output             filling,
  output     [25:0]  slot_length,
  output     [3:0]   slot_mode,
  output     [31:0]  slot_seq
);

  wire gclk;

  reg         valid_q;
  reg [127:0] data_q;
  reg [4:0]   bytes_q;
  reg         last_q;
  reg [1:0]   mode_q;
  reg [15:0]  seq_q;

  reg         slot;
  reg [7:0]   word_index;
  reg [12:0]  length_sum;
  reg [12:0]  length_store [0:1];
  reg [1:0]   mode_store [0:1];
  reg [15:0]  seq_store [0:1];

  wire [12:0] length_next = length_sum + {8'd0, bytes_q};

  // the port register captures on in_valid, the rest on the registered valid
  enc_clock_gate u_gate (
    .clk     (clk),
    .enable  (in_valid | valid_q | ~rst_n),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always @(posedge gclk) begin
    if (!rst_n)
      valid_q <= 1'b0;
    else
      valid_q <= in_valid;
  end

  always @(posedge gclk) begin
    data_q <= in_data;
    bytes_q <= in_bytes;
    last_q <= in_last;
    mode_q <= in_mode;
    seq_q <= in_seq;
  end

  // word position and slot of the block being filled
  always @(posedge gclk) begin
    if (!rst_n) begin
      slot <= 1'b0;
      word_index <= 8'd0;
      length_sum <= 13'd0;
    end else if (valid_q) begin
      if (last_q) begin
        slot <= ~slot;
        word_index <= 8'd0;
        length_sum <= 13'd0;
      end else begin
        word_index <= word_index + 8'd1;
        length_sum <= length_next;
      end
    end
  end

  always @(posedge gclk) begin
    if (valid_q && last_q) begin
      length_store[slot] <= length_next;
      mode_store[slot] <= mode_q;
      seq_store[slot] <= seq_q;
    end
  end

  assign wr_valid = valid_q;
  assign wr_slot = slot;
  assign wr_index = word_index;
  assign wr_data = data_q;

  assign fill_done = valid_q & last_q;
  assign fill_slot = slot;
  assign filling = in_valid | valid_q | (word_index != 8'd0);

  assign slot_length = {length_store[1], length_store[0]};
  assign slot_mode = {mode_store[1], mode_store[0]};
  assign slot_seq = {seq_store[1], seq_store[0]};

endmodule
