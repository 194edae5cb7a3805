module enc_rans_coder (
  input             clk,
  input             rst_n,
  input             start,
  input             symbol_valid,
  input      [11:0] frequency,
  input      [11:0] cumulative,
  input      [24:0] reciprocal,
  input             finish,
  output reg [1:0]  phase,
  output reg [1:0]  byte_count,
  output reg [15:0] bytes,
  output reg        finished
);

  // symbol stage
  reg        symbol_q;
  reg        finish_q;
  reg [11:0] frequency_q;
  reg [11:0] cumulative_q;
  reg [24:0] reciprocal_q;
  reg [3:0]  shift_q;
  reg [11:0] negative_q;

  // four-stage state ring, one state per stage
  reg [23:0] state_in;
  reg        valid_1;
  reg [23:0] state_1;
  reg [24:0] reciprocal_1;
  reg [3:0]  shift_1;
  reg [11:0] negative_1;
  reg [11:0] cumulative_1;
  reg        valid_2;
  reg [23:0] state_2;
  reg [30:0] partial_0;
  reg [29:0] partial_1;
  reg [29:0] partial_2;
  reg [29:0] partial_3;
  reg [3:0]  shift_2;
  reg [11:0] negative_2;
  reg [11:0] cumulative_2;
  reg        valid_3;
  reg [23:0] state_3;
  reg [11:0] quotient_3;
  reg [11:0] negative_3;
  reg [11:0] cumulative_3;

  reg [3:0]  flush_count;

  // ceil(log2 f) and -f mod 4096 of the table word
  wire [11:0] frequency_less = frequency - 12'd1;
  reg  [3:0]  shift;
  integer bit_index;

  always @* begin
    shift = 4'd0;
    for (bit_index = 0; bit_index < 12; bit_index = bit_index + 1)
      if (frequency_less[bit_index])
        shift = bit_index[3:0] + 4'd1;
  end

  // renormalization, at most two bytes
  wire        emit_one = (state_in[23:12] >= frequency_q);
  wire        emit_two = (frequency_q[11:4] == 8'd0) & (state_in[23:20] >= frequency_q[3:0]);
  wire [23:0] state_renormalized = emit_two ? {16'd0, state_in[23:16]}
                                 : emit_one ? {8'd0, state_in[23:8]}
                                 : state_in;

  // quotient from the reciprocal
  wire [48:0] product = {18'd0, partial_0} + {12'd0, partial_1, 7'd0} + {6'd0, partial_2, 13'd0} + {partial_3, 19'd0};
  wire [24:0] quotient_wide = product[48:24] >> shift_2;
  wire        unused_product = ^{product[23:0], quotient_wide[24:12]};

  // remainder plus cumulative frequency never carries into the quotient
  wire [11:0] state_low = state_3[11:0] + quotient_3 * negative_3 + cumulative_3;
  wire [23:0] state_next = valid_3 ? {quotient_3, state_low} : state_3;

  // flush from x[3] down to x[0], high byte first
  wire [2:0]  flush_step = flush_count[2:0] - 3'd3;
  reg  [1:0]  first_state;
  reg  [1:0]  first_byte;
  reg  [1:0]  second_state;
  reg  [1:0]  second_byte;
  reg  [7:0]  first_value;
  reg  [7:0]  second_value;

  function [23:0] ring_state;
    input [1:0]  index;
    input [1:0]  current;
    input [23:0] at_input;
    input [23:0] at_three;
    input [23:0] at_two;
    input [23:0] at_one;
    reg   [1:0]  distance;
    begin
      distance = current - index;
      case (distance)
        2'd0:    ring_state = at_input;
        2'd1:    ring_state = at_three;
        2'd2:    ring_state = at_two;
        default: ring_state = at_one;
      endcase
    end
  endfunction

  function [7:0] state_byte;
    input [23:0] value;
    input [1:0]  index;
    begin
      case (index)
        2'd0:    state_byte = value[7:0];
        2'd1:    state_byte = value[15:8];
        default: state_byte = value[23:16];
      endcase
    end
  endfunction

  always @* begin
    case (flush_step)
      3'd0: begin
        first_state = 2'd3;
        first_byte = 2'd2;
        second_state = 2'd3;
        second_byte = 2'd1;
      end
      3'd1: begin
        first_state = 2'd3;
        first_byte = 2'd0;
        second_state = 2'd2;
        second_byte = 2'd2;
      end
      3'd2: begin
        first_state = 2'd2;
        first_byte = 2'd1;
        second_state = 2'd2;
        second_byte = 2'd0;
      end
      3'd3: begin
        first_state = 2'd1;
        first_byte = 2'd2;
        second_state = 2'd1;
        second_byte = 2'd1;
      end
      3'd4: begin
        first_state = 2'd1;
        first_byte = 2'd0;
        second_state = 2'd0;
        second_byte = 2'd2;
      end
      default: begin
        first_state = 2'd0;
        first_byte = 2'd1;
        second_state = 2'd0;
        second_byte = 2'd0;
      end
    endcase
    first_value = state_byte(ring_state(first_state, phase, state_in, state_3, state_2, state_1), first_byte);
    second_value = state_byte(ring_state(second_state, phase, state_in, state_3, state_2, state_1), second_byte);
  end

  // control
  always @(posedge clk) begin
    if (!rst_n) begin
      phase <= 2'd0;
      symbol_q <= 1'b0;
      finish_q <= 1'b0;
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      flush_count <= 4'd0;
      byte_count <= 2'd0;
      finished <= 1'b0;
    end else if (start) begin
      phase <= 2'd0;
      symbol_q <= 1'b0;
      finish_q <= 1'b0;
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      flush_count <= 4'd0;
      byte_count <= 2'd0;
      finished <= 1'b0;
    end else begin
      phase <= phase - 2'd1;
      symbol_q <= symbol_valid;
      finish_q <= finish;
      valid_1 <= symbol_q;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      finished <= 1'b0;

      // wait three cycles for the last update, then six cycles of two bytes
      if (finish_q)
        flush_count <= 4'd1;
      else if (flush_count == 4'd8)
        flush_count <= 4'd0;
      else if (flush_count != 4'd0)
        flush_count <= flush_count + 4'd1;

      if (flush_count >= 4'd3) begin
        byte_count <= 2'd2;
        finished <= (flush_count == 4'd8);
      end else if (symbol_q) begin
        byte_count <= {1'b0, emit_one} + {1'b0, emit_two};
      end else begin
        byte_count <= 2'd0;
      end
    end
  end

  // datapath
  always @(posedge clk) begin
    frequency_q <= frequency;
    cumulative_q <= cumulative;
    reciprocal_q <= reciprocal;
    shift_q <= shift;
    negative_q <= 12'd0 - frequency;

    state_1 <= symbol_q ? state_renormalized : state_in;
    reciprocal_1 <= reciprocal_q;
    shift_1 <= shift_q;
    negative_1 <= negative_q;
    cumulative_1 <= cumulative_q;

    state_2 <= state_1;
    partial_0 <= state_1 * reciprocal_1[6:0];
    partial_1 <= state_1 * reciprocal_1[12:7];
    partial_2 <= state_1 * reciprocal_1[18:13];
    partial_3 <= state_1 * reciprocal_1[24:19];
    shift_2 <= shift_1;
    negative_2 <= negative_1;
    cumulative_2 <= cumulative_1;

    state_3 <= state_2;
    quotient_3 <= quotient_wide[11:0];
    negative_3 <= negative_2;
    cumulative_3 <= cumulative_2;

    if (start) begin
      state_in <= 24'h010000;
      state_1 <= 24'h010000;
      state_2 <= 24'h010000;
      state_3 <= 24'h010000;
    end else begin
      state_in <= state_next;
    end

    if (flush_count >= 4'd3)
      bytes <= {second_value, first_value};
    else
      bytes <= state_in[15:0];
  end

endmodule
