module enc_packer (
  input             clk,
  input             rst_n,
  input             start,
  input             downward,
  input             slot,
  input      [1:0]  byte_count,
  input      [15:0] bytes,
  input             finish,
  output reg        write_enable,
  output reg        write_slot,
  output reg [7:0]  write_word,
  output reg [63:0] write_data,
  output reg [12:0] length,
  output reg        overrun,
  output reg        done
);

  reg        downward_q;
  reg        flush_pending;
  reg [63:0] word;
  reg [63:0] merged;
  reg [63:0] reversed;

  wire [2:0]  position = length[2:0];
  wire [3:0]  second = {1'b0, position} + 4'd1;
  wire        complete = ({1'b0, position} + {2'b00, byte_count}) > 4'd7;
  wire        spill = (position == 3'd7) & (byte_count == 2'd2);
  wire [12:0] next_length = length + {11'd0, byte_count};
  wire        next_overrun = (next_length > 13'd2048);
  wire [7:0]  word_index = downward_q ? ~length[10:3] : length[10:3];

  integer lane;

  always @* begin
    for (lane = 0; lane < 8; lane = lane + 1) begin
      if ((byte_count != 2'd0) && (position == lane[2:0]))
        merged[lane*8 +: 8] = bytes[7:0];
      else if ((byte_count == 2'd2) && (second == lane[3:0]))
        merged[lane*8 +: 8] = bytes[15:8];
      else
        merged[lane*8 +: 8] = word[lane*8 +: 8];
    end
    for (lane = 0; lane < 8; lane = lane + 1)
      reversed[lane*8 +: 8] = merged[(7-lane)*8 +: 8];
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      length <= 13'd0;
      overrun <= 1'b0;
      flush_pending <= 1'b0;
      done <= 1'b0;
    end else if (start) begin
      write_enable <= 1'b0;
      length <= 13'd0;
      overrun <= 1'b0;
      flush_pending <= 1'b0;
      done <= 1'b0;
    end else begin
      write_enable <= 1'b0;
      done <= flush_pending;
      flush_pending <= finish;

      // bytes beyond the slot only mark the lane raw
      if ((byte_count != 2'd0) && !overrun) begin
        if (next_overrun) begin
          overrun <= 1'b1;
        end else begin
          length <= next_length;
          write_enable <= complete;
        end
      end

      // last partial word
      if (flush_pending && !overrun && (position != 3'd0))
        write_enable <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (start) begin
      word <= 64'd0;
      downward_q <= downward;
      write_slot <= slot;
    end else if (byte_count != 2'd0) begin
      if (complete)
        word <= spill ? {56'd0, bytes[15:8]} : 64'd0;
      else
        word <= merged;
    end
    if (flush_pending || ((byte_count != 2'd0) && complete)) begin
      write_word <= word_index;
      write_data <= downward_q ? reversed : merged;
    end
  end

endmodule
