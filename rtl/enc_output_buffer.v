module enc_output_buffer (
  input              clk,
  input              rst_n,
  input              scan_en,
  input              read_clk,
  input              write_enable,
  input              write_slot,
  input      [7:0]   write_word,
  input      [63:0]  write_data,
  input              read_request,
  input              read_slot,
  input      [6:0]   read_row,
  output             read_grant,
  output reg [127:0] read_data
);

  wire [127:0] memory_data;

  // a write takes both halves away from the reader for that cycle
  assign read_grant = read_request & ~write_enable;

  genvar half;
  generate
    for (half = 0; half < 2; half = half + 1) begin : gen_half
      wire write_here = write_enable & (write_word[0] == half);

      enc_sram_256x64 u_memory (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .ce      (write_here | read_grant),
        .we      (write_here),
        .addr    (write_here ? {write_slot, write_word[7:1]} : {read_slot, read_row}),
        .wdata   (write_data),
        .rdata   (memory_data[half*64 +: 64])
      );
    end
  endgenerate

  reg read_q;

  // the memories' output changes only after a read
  always @(posedge read_clk)
    read_q <= read_grant;

  always @(posedge read_clk)
    if (read_q)
      read_data <= memory_data;

endmodule
