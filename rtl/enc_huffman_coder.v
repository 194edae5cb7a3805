module enc_huffman_coder (
  input             clk,
  input             rst_n,
  input             start,
  input             symbol_valid,
  input      [10:0] code,
  input      [3:0]  code_length,
  input             finish,
  output reg [1:0]  byte_count,
  output reg [15:0] bytes,
  output reg        finished
);

  reg        valid_q;
  reg        finish_q;
  reg [10:0] aligned;
  reg [3:0]  length_q;
  reg [2:0]  fill;
  reg [6:0]  pending;

  // codes are moved to the top of the field before the bit pointer loop
  wire [3:0]  empty_bits = 4'd11 - code_length;
  wire [17:0] window = {pending, 11'd0} | ({aligned, 7'd0} >> fill);
  wire [4:0]  total = {2'b00, fill} + {1'b0, length_q};

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      finish_q <= 1'b0;
    end else begin
      valid_q <= symbol_valid;
      finish_q <= finish;
    end
  end

  always @(posedge clk) begin
    aligned <= code << empty_bits;
    length_q <= code_length;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      byte_count <= 2'd0;
      finished <= 1'b0;
      fill <= 3'd0;
      pending <= 7'd0;
    end else if (start) begin
      byte_count <= 2'd0;
      finished <= 1'b0;
      fill <= 3'd0;
      pending <= 7'd0;
    end else if (valid_q) begin
      byte_count <= total[4:3];
      finished <= 1'b0;
      fill <= total[2:0];
      case (total[4:3])
        2'd0:    pending <= window[17:11];
        2'd1:    pending <= window[9:3];
        default: pending <= {window[1:0], 5'd0};
      endcase
    end else if (finish_q) begin
      byte_count <= (fill != 3'd0) ? 2'd1 : 2'd0;
      finished <= 1'b1;
      fill <= 3'd0;
      pending <= 7'd0;
    end else begin
      byte_count <= 2'd0;
      finished <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (valid_q)
      bytes <= {window[9:2], window[17:10]};
    else
      bytes <= {8'd0, pending, 1'b0};
  end

endmodule
