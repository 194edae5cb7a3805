module enc_count_feed (
  input             clk,
  input             rst_n,
  input             scan_en,
  input             start,
  input             slot,
  input      [11:0] first,
  input      [12:0] length,
  output            busy,
  output            read_req,
  output            read_slot,
  output     [8:0]  read_addr,
  input             read_gnt,
  input             read_valid,
  input      [63:0] read_data,
  output reg        count_valid,
  output reg [7:0]  count_byte
);

  localparam IDLE = 2'd0;
  localparam SETUP = 2'd1;
  localparam RUN = 2'd2;

  wire gclk;

  reg  [1:0]  state;
  reg         slot_q;
  reg  [11:0] first_q;
  reg  [12:0] length_q;
  reg         requesting;
  reg  [8:0]  word_addr;
  reg  [8:0]  last_word;
  reg  [2:0]  last_lane;
  reg  [2:0]  byte_lane;
  reg  [1:0]  reserved;
  reg  [1:0]  stored;
  reg  [63:0] head_word;
  reg  [63:0] next_word;

  // a 4,096-byte segment starts at 0, so the sum may wrap at 12 bits
  wire [11:0] last_byte = first_q + length_q[11:0] - 12'd1;
  wire        granted = read_req & read_gnt;
  wire        head_final = ~requesting & (reserved == 2'd1);
  wire        emit = (state == RUN) & (stored != 2'd0);
  wire        final_byte = emit & head_final & (byte_lane == last_lane);
  wire        pop = (emit & (byte_lane == 3'd7)) | final_byte;

  enc_clock_gate u_gate (
    .clk     (clk),
    .enable  (start | (state != IDLE) | count_valid | ~rst_n),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  assign busy = (state != IDLE) | count_valid;
  assign read_req = requesting & (reserved != 2'd2);
  assign read_slot = slot_q;
  assign read_addr = word_addr;

  always @(posedge gclk) begin
    if (!rst_n) begin
      state <= IDLE;
      requesting <= 1'b0;
      reserved <= 2'd0;
      stored <= 2'd0;
      count_valid <= 1'b0;
    end else begin
      count_valid <= emit;
      reserved <= reserved + {1'b0, granted} - {1'b0, pop};
      stored <= stored + {1'b0, read_valid} - {1'b0, pop};
      case (state)
        IDLE: begin
          if (start)
            state <= SETUP;
        end
        SETUP: begin
          if (length_q == 13'd0) begin
            state <= IDLE;
          end else begin
            state <= RUN;
            requesting <= 1'b1;
          end
        end
        default: begin
          if (granted && word_addr == last_word)
            requesting <= 1'b0;
          if (final_byte)
            state <= IDLE;
        end
      endcase
    end
  end

  // segment setup
  always @(posedge gclk) begin
    if (start) begin
      slot_q <= slot;
      first_q <= first;
      length_q <= length;
    end
    if (state == SETUP) begin
      word_addr <= first_q[11:3];
      last_word <= last_byte[11:3];
      last_lane <= last_byte[2:0];
      byte_lane <= first_q[2:0];
    end else begin
      if (granted)
        word_addr <= word_addr + 9'd1;
      if (emit)
        byte_lane <= byte_lane + 3'd1;
    end
  end

  // two-word prefetch queue
  always @(posedge gclk) begin
    if (emit)
      count_byte <= head_word[byte_lane*8 +: 8];
    if (pop) begin
      if (stored == 2'd2)
        head_word <= next_word;
      else
        head_word <= read_data;
    end else if (read_valid && stored == 2'd0) begin
      head_word <= read_data;
    end
    if (read_valid && ((stored == 2'd2) || (stored == 2'd1 && !pop)))
      next_word <= read_data;
  end

endmodule
