module enc_histogram (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         count_valid,
  input  [7:0]  count_byte,
  output        busy,
  output        ready,
  input         build_own,
  input         rf_ren,
  input  [5:0]  rf_raddr,
  output [63:0] rf_rdata,
  input         rf_wen,
  input  [5:0]  rf_waddr,
  input  [63:0] rf_wdata,
  input  [63:0] rf_wmask
);

  wire gclk;

  reg        clearing;
  reg  [5:0] clear_addr;

  reg        read_valid;
  reg  [7:0] read_byte;
  reg        word_valid;
  reg  [7:0] word_byte;
  reg [63:0] word_q;

  // updates in flight, newest first
  reg        update_valid_1;
  reg  [7:0] update_byte_1;
  reg [15:0] update_count_1;
  reg        update_valid_2;
  reg  [7:0] update_byte_2;
  reg [15:0] update_count_2;
  reg [15:0] update_count_3;

  // matches against those updates, found a cycle ahead
  reg        match_1;
  reg        match_2;
  reg        match_3;

  reg [15:0] current_count;

  wire        own_ren = count_valid;
  wire        own_wen = clearing | update_valid_1;
  wire  [5:0] own_waddr = clearing ? clear_addr : update_byte_1[7:2];
  wire [63:0] own_wdata = clearing ? 64'd0 : {4{update_count_1}};
  wire [63:0] own_wmask = clearing ? {64{1'b1}} : ({48'd0, 16'hffff} << {update_byte_1[1:0], 4'd0});

  enc_clock_gate u_gate (
    .clk     (clk),
    .enable  (count_valid | read_valid | word_valid | update_valid_1 | update_valid_2
              | clearing | ~rst_n),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  enc_regfile_64x64 u_file (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .ren     (build_own ? rf_ren : own_ren),
    .raddr   (build_own ? rf_raddr : count_byte[7:2]),
    .rdata   (rf_rdata),
    .wen     (build_own ? rf_wen : own_wen),
    .waddr   (build_own ? rf_waddr : own_waddr),
    .wdata   (build_own ? rf_wdata : own_wdata),
    .wmask   (build_own ? rf_wmask : own_wmask)
  );

  assign busy = count_valid | read_valid | word_valid | update_valid_1;
  assign ready = ~clearing;

  // the file powers up unknown, so it is cleared once after reset
  always @(posedge gclk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_addr <= 6'd0;
    end else if (clearing) begin
      clear_addr <= clear_addr + 6'd1;
      if (clear_addr == 6'd63)
        clearing <= 1'b0;
    end
  end

  // forward the newest count still on its way into the file
  always @* begin
    if (match_1)
      current_count = update_count_1;
    else if (match_2)
      current_count = update_count_2;
    else if (match_3)
      current_count = update_count_3;
    else
      current_count = word_q[word_byte[1:0]*16 +: 16];
  end

  always @(posedge gclk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      word_valid <= 1'b0;
      update_valid_1 <= 1'b0;
      update_valid_2 <= 1'b0;
    end else begin
      read_valid <= count_valid;
      word_valid <= read_valid;
      update_valid_1 <= word_valid;
      update_valid_2 <= update_valid_1;
    end
  end

  always @(posedge gclk) begin
    read_byte <= count_byte;
    word_byte <= read_byte;
    word_q <= rf_rdata;
    match_1 <= word_valid & (word_byte == read_byte);
    match_2 <= update_valid_1 & (update_byte_1 == read_byte);
    match_3 <= update_valid_2 & (update_byte_2 == read_byte);
    update_byte_1 <= word_byte;
    update_count_1 <= current_count + 16'd1;
    update_byte_2 <= update_byte_1;
    update_count_2 <= update_count_1;
    update_count_3 <= update_count_2;
  end

endmodule
