module enc_build_reciprocal #(
  parameter SIDE = 1
) (
  input             clk,
  input             rst_n,
  input             in_valid,
  input      [11:0] in_divisor,
  input  [SIDE-1:0] in_side,
  output            out_valid,
  output     [23:0] out_quotient,
  output     [11:0] out_divisor,
  output [SIDE-1:0] out_side
);

  // low 24 bits of floor((2^36 - 1) / d) for d from 2049 to 4095, two bits a stage.
  // The first remainder is 4095 - d, because 2^24 * d always fits exactly once.
  localparam STAGES = 12;

  wire [STAGES:0]              valid;
  wire [STAGES*12-1:0]         remainder;
  wire [STAGES*(STAGES+1)-1:0] quotient;
  wire [(STAGES+1)*12-1:0]     divisor;
  wire [(STAGES+1)*SIDE-1:0]   side;

  assign valid[0] = in_valid;
  assign remainder[11:0] = ~in_divisor;
  assign divisor[11:0] = in_divisor;
  assign side[SIDE-1:0] = in_side;

  genvar stage;
  generate
    for (stage = 0; stage < STAGES; stage = stage + 1) begin : gen_stage
      wire [11:0] stage_divisor = divisor[stage*12 +: 12];
      // both quotient bits at once, from 4r + b against d, 2d and 3d.
      // A difference that is used is below 4096, so its top bits are left unread.
      // verilator lint_off UNUSEDSIGNAL
      wire [14:0] widened = {1'b0, remainder[stage*12 +: 12], 2'b11};
      wire [14:0] less_one = widened - {2'b0, {1'b0, stage_divisor}};
      wire [14:0] less_two = widened - {1'b0, {1'b0, stage_divisor}, 1'b0};
      wire [14:0] less_three = widened - {2'b0, {1'b0, stage_divisor}} - {1'b0, {1'b0, stage_divisor}, 1'b0};
      // verilator lint_on UNUSEDSIGNAL
      wire        fits_one = ~less_one[14];
      wire        fits_two = ~less_two[14];
      wire        fits_three = ~less_three[14];
      wire        bit_high = fits_two;
      wire        bit_low = fits_three | (fits_one & ~fits_two);

      reg                valid_q;
      reg  [2*stage+1:0] quotient_q;
      reg  [11:0]        divisor_q;
      reg  [SIDE-1:0]    side_q;

      always @(posedge clk) begin
        if (!rst_n)
          valid_q <= 1'b0;
        else
          valid_q <= valid[stage];
      end

      // data moves only with a valid entry, so an empty stage keeps its clock shut
      always @(posedge clk) begin
        if (valid[stage]) begin
          divisor_q <= stage_divisor;
          side_q <= side[stage*SIDE +: SIDE];
        end
      end

      if (stage == 0) begin : gen_first
        always @(posedge clk)
          if (valid[stage])
            quotient_q <= {bit_high, bit_low};
      end else begin : gen_next
        always @(posedge clk)
          if (valid[stage])
            quotient_q <= {quotient[(stage-1)*stage +: 2*stage], bit_high, bit_low};
      end

      if (stage < STAGES - 1) begin : gen_remainder
        reg  [11:0] remainder_q;
        always @(posedge clk) begin
          if (valid[stage]) begin
            if (fits_three)
              remainder_q <= less_three[11:0];
            else if (fits_two)
              remainder_q <= less_two[11:0];
            else if (fits_one)
              remainder_q <= less_one[11:0];
            else
              remainder_q <= widened[11:0];
          end
        end
        assign remainder[(stage+1)*12 +: 12] = remainder_q;
      end

      assign valid[stage+1] = valid_q;
      assign quotient[stage*(stage+1) +: 2*stage+2] = quotient_q;
      assign divisor[(stage+1)*12 +: 12] = divisor_q;
      assign side[(stage+1)*SIDE +: SIDE] = side_q;
    end
  endgenerate

  assign out_valid = valid[STAGES];
  assign out_quotient = quotient[(STAGES-1)*STAGES +: 24];
  assign out_divisor = divisor[STAGES*12 +: 12];
  assign out_side = side[STAGES*SIDE +: SIDE];

endmodule
