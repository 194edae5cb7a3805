module enc_segments #(
  parameter LANES = 2
) (
  input                      clk,
  input                      rst_n,
  input                      start,
  input      [12:0]          length,
  output reg                 ready,
  output reg [LANES*12-1:0]  segment_start,
  output reg [LANES*13-1:0]  segment_length
);

  reg        length_valid;
  reg        size_valid;
  reg [12:0] length_q;
  reg [12:0] size_q;

  localparam [13:0] ROUNDING = LANES[13:0] - 14'd1;

  // for three lanes (x * 5462) >> 14 equals x / 3 for every x below 4,099
  wire [13:0] length_rounded = {1'b0, length_q} + ROUNDING;
  wire [27:0] third = length_rounded * 14'd5462;
  wire        unused_third = ^{third[27], third[13:0]};
  wire [12:0] size = (LANES == 1) ? length_q
                   : (LANES == 2) ? length_rounded[13:1]
                   : third[26:14];

  always @(posedge clk) begin
    if (!rst_n) begin
      length_valid <= 1'b0;
      size_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      length_valid <= start;
      size_valid <= length_valid;
      ready <= size_valid;
    end
  end

  always @(posedge clk) begin
    if (start)
      length_q <= length;
    if (length_valid)
      size_q <= size;
  end

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : gen_lane
      wire [14:0] first = (lane == 0) ? 15'd0 : (lane == 1) ? {2'b00, size_q} : {1'b0, size_q, 1'b0};
      wire [14:0] limit = first + {2'b00, size_q};
      wire [12:0] last = (limit > {2'b00, length_q}) ? length_q : limit[12:0];

      always @(posedge clk) begin
        if (size_valid) begin
          segment_start[lane*12 +: 12] <= first[11:0];
          if (first < {2'b00, length_q})
            segment_length[lane*13 +: 13] <= last - first[12:0];
          else
            segment_length[lane*13 +: 13] <= 13'd0;
        end
      end
    end
  endgenerate

endmodule
