`timescale 1ns/1ps

// The bench compiles these copies of the models in models/ in their place, so
// that each SRAM reports its enabled cycles to the bench without the bench
// reaching into the design. Their ports and behaviour must stay those of models/.

module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [63:0] memory [0:255];
  int handle;

  initial
    handle = enc_tb_pkg::memory_register($sformatf("%m"), 1'b0);

  always @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= memory[addr_in];
  end

  always @(posedge clk)
    if (ce_in)
      enc_tb_pkg::memory_enabled(handle);

endmodule

module fakeregfile_64x64 (
  input             rclk,
  input             ren_in,
  input      [5:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [5:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] memory [0:63];
  int handle;

  initial
    handle = enc_tb_pkg::memory_register($sformatf("%m"), 1'b1);

  // read before write on a shared edge returns the old word
  always @(posedge rclk)
    if (ren_in)
      rdata_out <= memory[raddr_in];

  always @(posedge wclk)
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  always @(posedge rclk)
    if (ren_in)
      enc_tb_pkg::memory_enabled(handle);

  always @(posedge wclk)
    if (wen_in)
      enc_tb_pkg::memory_enabled(handle);

endmodule
