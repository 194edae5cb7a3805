module enc_slice_ctrl #(
  parameter LANES = 2
) (
  input                      clk,
  input                      rst_n,
  input                      scan_en,
  input                      fill_done,
  input                      fill_slot,
  input                      filling,
  input      [25:0]          slot_length,
  input      [3:0]           slot_mode,
  input      [31:0]          slot_seq,
  input                      front_ready,
  input                      count_active,
  input                      units_busy,
  output reg                 count_start,
  output reg                 count_slot,
  output reg [LANES*12-1:0]  count_first,
  output reg [LANES*13-1:0]  count_length,
  output reg                 build_own,
  output reg                 build_start,
  output reg [12:0]          build_len,
  output reg [1:0]           build_mode,
  output reg [1:0]           build_lanes,
  output                     tables_free,
  input                      build_done,
  input      [1:0]           build_coder,
  input      [7:0]           build_symbol,
  input      [11:0]          build_cycles,
  output reg                 enc_start,
  output reg                 enc_in_slot,
  output reg                 enc_out_slot,
  output reg [12:0]          enc_len,
  output reg [1:0]           enc_coder,
  input                      enc_done,
  output reg                 copy_start,
  output reg                 copy_slot,
  output reg [1:0]           copy_coder,
  input                      copy_done,
  output reg                 frame_start,
  output reg [15:0]          frame_seq,
  output reg [12:0]          frame_len,
  output reg [1:0]           frame_coder,
  output reg [7:0]           frame_symbol,
  output reg                 frame_in_slot,
  output reg                 frame_out_slot,
  output reg                 frame_table_slot,
  input                      frame_table_sent,
  input                      frame_done,
  output reg                 in_credit,
  output reg                 sts_idle,
  output reg                 sts_coder_valid,
  output reg [1:0]           sts_coder,
  output reg [11:0]          sts_build
);

  localparam FRONT_INIT = 4'd0;
  localparam FRONT_IDLE = 4'd1;
  localparam FRONT_DIVIDE = 4'd2;
  localparam FRONT_BOUNDS = 4'd3;
  localparam FRONT_CLAMP = 4'd4;
  localparam FRONT_LENGTH = 4'd5;
  localparam FRONT_COUNT_START = 4'd6;
  localparam FRONT_COUNT = 4'd7;
  localparam FRONT_BUILD = 4'd8;

  localparam ENCODE_IDLE = 2'd0;
  localparam ENCODE_RUN = 2'd1;
  localparam ENCODE_COPY_WAIT = 2'd2;
  localparam ENCODE_COPY = 2'd3;

  wire gclk;

  reg  [3:0]  front_state;
  reg  [1:0]  encode_state;

  reg  [1:0]  slot_full;
  reg  [1:0]  slot_built;
  reg  [1:0]  slot_ready;
  reg  [1:0]  slot_out;
  reg  [1:0]  slot_coder [0:1];
  reg  [7:0]  slot_symbol [0:1];

  reg         count_pointer;
  reg         encode_pointer;
  reg         frame_pointer;
  reg         next_out;
  reg  [1:0]  out_streams_busy;
  reg  [1:0]  out_table_busy;
  reg         frame_active;

  reg  [12:0] block_length;
  reg  [13:0] division_shift;
  reg  [1:0]  division_remainder;
  reg  [3:0]  division_step;
  reg  [LANES*13-1:0] lane_first;
  reg  [LANES*13-1:0] lane_upper;
  reg  [LANES*13-1:0] lane_end;
  reg  [LANES-1:0]    lane_busy;

  localparam [2:0]  DIVISOR = LANES[2:0];
  localparam [13:0] ROUND_UP = LANES[13:0] - 14'd1;

  wire [2:0]  remainder_shifted = {division_remainder, division_shift[13]};
  wire        quotient_bit = (remainder_shifted >= DIVISOR);
  wire [1:0]  remainder_reduced = remainder_shifted[1:0] - DIVISOR[1:0];
  wire [12:0] segment = division_shift[12:0];

  wire encode_slot_coded = (slot_coder[encode_pointer] == 2'd1) | (slot_coder[encode_pointer] == 2'd2);
  wire frame_coded = (frame_coder == 2'd1) | (frame_coder == 2'd2);
  wire copy_target = ~slot_out[encode_pointer];
  wire encode_go = (encode_state == ENCODE_IDLE) & slot_built[encode_pointer] & ~slot_ready[encode_pointer]
                 & encode_slot_coded & ~out_streams_busy[next_out] & ~out_table_busy[next_out];

  wire activity = filling | fill_done | units_busy | (|slot_full) | (front_state != FRONT_IDLE)
                | ~sts_idle | in_credit | sts_coder_valid;

  enc_clock_gate u_gate (
    .clk     (clk),
    .enable  (activity | ~rst_n),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // the code tables are free once every earlier block has been encoded and copied
  assign tables_free = (encode_state == ENCODE_IDLE) & (encode_pointer == count_pointer);

  integer lane;
  integer busy_lane;
  reg [1:0] busy_count;

  always @* begin
    busy_count = 2'd0;
    for (busy_lane = 0; busy_lane < LANES; busy_lane = busy_lane + 1)
      busy_count = busy_count + {1'b0, lane_busy[busy_lane]};
  end

  // count and build, one block at a time
  always @(posedge gclk) begin
    if (!rst_n) begin
      front_state <= FRONT_INIT;
      count_pointer <= 1'b0;
      count_start <= 1'b0;
      build_start <= 1'b0;
      build_own <= 1'b0;
      sts_coder_valid <= 1'b0;
    end else begin
      count_start <= 1'b0;
      build_start <= 1'b0;
      sts_coder_valid <= 1'b0;
      case (front_state)
        FRONT_INIT: begin
          if (front_ready)
            front_state <= FRONT_IDLE;
        end
        FRONT_IDLE: begin
          if (slot_full[count_pointer] && !slot_built[count_pointer])
            front_state <= FRONT_DIVIDE;
        end
        FRONT_DIVIDE: begin
          if (division_step == 4'd0)
            front_state <= FRONT_BOUNDS;
        end
        FRONT_BOUNDS: begin
          front_state <= FRONT_CLAMP;
        end
        FRONT_CLAMP: begin
          front_state <= FRONT_LENGTH;
        end
        FRONT_LENGTH: begin
          count_start <= 1'b1;
          front_state <= FRONT_COUNT_START;
        end
        FRONT_COUNT_START: begin
          front_state <= FRONT_COUNT;
        end
        FRONT_COUNT: begin
          if (!count_active) begin
            build_start <= 1'b1;
            build_own <= 1'b1;
            front_state <= FRONT_BUILD;
          end
        end
        default: begin
          if (build_done) begin
            build_own <= 1'b0;
            sts_coder_valid <= 1'b1;
            count_pointer <= ~count_pointer;
            front_state <= FRONT_IDLE;
          end
        end
      endcase
    end
  end

  // segment size ceil(N / LANES) by restoring division, then the lane bounds
  always @(posedge gclk) begin
    if (front_state == FRONT_IDLE) begin
      block_length <= slot_length[count_pointer*13 +: 13];
      build_mode <= slot_mode[count_pointer*2 +: 2];
      count_slot <= count_pointer;
      division_shift <= {1'b0, slot_length[count_pointer*13 +: 13]} + ROUND_UP;
      division_remainder <= 2'd0;
      division_step <= 4'd13;
    end
    if (front_state == FRONT_DIVIDE) begin
      division_shift <= {division_shift[12:0], quotient_bit};
      division_remainder <= quotient_bit ? remainder_reduced : remainder_shifted[1:0];
      division_step <= division_step - 4'd1;
    end
    if (front_state == FRONT_BOUNDS) begin
      for (lane = 0; lane < LANES; lane = lane + 1) begin
        lane_first[lane*13 +: 13] <= segment * lane[12:0];
        lane_upper[lane*13 +: 13] <= segment * (lane[12:0] + 13'd1);
      end
    end
    if (front_state == FRONT_CLAMP) begin
      for (lane = 0; lane < LANES; lane = lane + 1) begin
        lane_busy[lane] <= lane_first[lane*13 +: 13] < block_length;
        if (lane_upper[lane*13 +: 13] < block_length)
          lane_end[lane*13 +: 13] <= lane_upper[lane*13 +: 13];
        else
          lane_end[lane*13 +: 13] <= block_length;
      end
    end
    if (front_state == FRONT_LENGTH) begin
      build_len <= block_length;
      build_lanes <= busy_count;
      for (lane = 0; lane < LANES; lane = lane + 1) begin
        count_first[lane*12 +: 12] <= lane_first[lane*13 +: 12];
        if (lane_busy[lane])
          count_length[lane*13 +: 13] <= lane_end[lane*13 +: 13] - lane_first[lane*13 +: 13];
        else
          count_length[lane*13 +: 13] <= 13'd0;
      end
    end
  end

  // block slots, encode, table copy and frame order
  always @(posedge gclk) begin
    if (!rst_n) begin
      encode_state <= ENCODE_IDLE;
      slot_full <= 2'd0;
      slot_built <= 2'd0;
      slot_ready <= 2'd0;
      encode_pointer <= 1'b0;
      frame_pointer <= 1'b0;
      next_out <= 1'b0;
      out_streams_busy <= 2'd0;
      out_table_busy <= 2'd0;
      frame_active <= 1'b0;
      enc_start <= 1'b0;
      copy_start <= 1'b0;
      frame_start <= 1'b0;
      in_credit <= 1'b0;
    end else begin
      enc_start <= 1'b0;
      copy_start <= 1'b0;
      frame_start <= 1'b0;
      in_credit <= 1'b0;

      if (fill_done)
        slot_full[fill_slot] <= 1'b1;

      if (front_state == FRONT_BUILD && build_done)
        slot_built[count_pointer] <= 1'b1;

      case (encode_state)
        ENCODE_IDLE: begin
          if (slot_built[encode_pointer] && !slot_ready[encode_pointer]) begin
            if (!encode_slot_coded) begin
              slot_ready[encode_pointer] <= 1'b1;
              encode_pointer <= ~encode_pointer;
            end else if (!out_streams_busy[next_out] && !out_table_busy[next_out]) begin
              enc_start <= 1'b1;
              slot_out[encode_pointer] <= next_out;
              out_streams_busy[next_out] <= 1'b1;
              next_out <= ~next_out;
              encode_state <= ENCODE_RUN;
            end
          end
        end
        ENCODE_RUN: begin
          if (enc_done)
            encode_state <= ENCODE_COPY_WAIT;
        end
        ENCODE_COPY_WAIT: begin
          if (!out_streams_busy[copy_target] && !out_table_busy[copy_target]) begin
            copy_start <= 1'b1;
            out_table_busy[copy_target] <= 1'b1;
            encode_state <= ENCODE_COPY;
          end
        end
        default: begin
          if (copy_done) begin
            slot_ready[encode_pointer] <= 1'b1;
            encode_pointer <= ~encode_pointer;
            encode_state <= ENCODE_IDLE;
          end
        end
      endcase

      if (!frame_active && !frame_start && slot_ready[frame_pointer]) begin
        frame_start <= 1'b1;
        frame_active <= 1'b1;
      end

      if (frame_table_sent && frame_coded)
        out_table_busy[frame_table_slot] <= 1'b0;

      if (frame_done) begin
        frame_active <= 1'b0;
        if (frame_coded)
          out_streams_busy[frame_out_slot] <= 1'b0;
        slot_full[frame_pointer] <= 1'b0;
        slot_built[frame_pointer] <= 1'b0;
        slot_ready[frame_pointer] <= 1'b0;
        frame_pointer <= ~frame_pointer;
        in_credit <= 1'b1;
      end
    end
  end

  always @(posedge gclk) begin
    if (!rst_n) begin
      sts_coder <= 2'd0;
      sts_build <= 12'd0;
    end else if (front_state == FRONT_BUILD && build_done) begin
      sts_coder <= build_coder;
      sts_build <= build_cycles;
    end
  end

  // command fields, held until the next command of the same kind
  always @(posedge gclk) begin
    if (front_state == FRONT_BUILD && build_done) begin
      slot_coder[count_pointer] <= build_coder;
      slot_symbol[count_pointer] <= build_symbol;
    end
    if (encode_go) begin
      enc_in_slot <= encode_pointer;
      enc_out_slot <= next_out;
      enc_len <= slot_length[encode_pointer*13 +: 13];
      enc_coder <= slot_coder[encode_pointer];
    end
    if (encode_state == ENCODE_COPY_WAIT && !out_streams_busy[copy_target] && !out_table_busy[copy_target]) begin
      copy_slot <= copy_target;
      copy_coder <= slot_coder[encode_pointer];
    end
    if (!frame_active && !frame_start && slot_ready[frame_pointer]) begin
      frame_seq <= slot_seq[frame_pointer*16 +: 16];
      frame_len <= slot_length[frame_pointer*13 +: 13];
      frame_coder <= slot_coder[frame_pointer];
      frame_symbol <= slot_symbol[frame_pointer];
      frame_in_slot <= frame_pointer;
      frame_out_slot <= slot_out[frame_pointer];
      frame_table_slot <= ~slot_out[frame_pointer];
    end
  end

  always @(posedge gclk) begin
    if (!rst_n)
      sts_idle <= 1'b0;
    else
      sts_idle <= (front_state == FRONT_IDLE) & (slot_full == 2'd0) & ~filling & ~fill_done & ~units_busy;
  end

endmodule
