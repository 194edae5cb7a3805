module enc_code_table (
  input             clk,
  input             rst_n,
  input             scan_en,
  input             read_clk,
  input             write_enable,
  input      [7:0]  write_address,
  input      [63:0] write_data,
  input             read_enable,
  input      [7:0]  read_address,
  output reg [63:0] read_data
);

  wire [63:0] memory_data;

  enc_sram_256x64 u_memory (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .ce      (write_enable | read_enable),
    .we      (write_enable),
    .addr    (write_enable ? write_address : read_address),
    .wdata   (write_data),
    .rdata   (memory_data)
  );

  reg read_q;

  // the memory's output changes only after a read
  always @(posedge read_clk)
    read_q <= read_enable;

  always @(posedge read_clk)
    if (read_q)
      read_data <= memory_data;

endmodule
