module enc_revision #(
  parameter [7:0] VALUE = 8'h01
) (
  output [7:0] revision
);

  // Each bit has a high and a low tie cell side by side, and only the one that VALUE names
  // drives it, so that a later metal-only change can flip a bit without a new cell.
  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : g_bit
      wire high;
      wire low;

      TIEHIx1_ASAP7_75t_L u_high (
        .H (high)
      );

      TIELOx1_ASAP7_75t_L u_low (
        .L (low)
      );

      assign revision[bit_index] = VALUE[bit_index] ? high : low;
    end
  endgenerate

endmodule
