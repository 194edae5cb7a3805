module enc_build_census (
  input              clk,
  input              rst_n,
  input              start,
  output reg         read0_enable,
  output reg [5:0]   read0_address,
  input      [63:0]  read0_data,
  output reg         read1_enable,
  output reg [5:0]   read1_address,
  input      [63:0]  read1_data,
  output reg         write1_enable,
  output     [5:0]   write1_address,
  output     [63:0]  write1_data,
  output     [63:0]  write1_mask,
  output reg         divide_valid,
  output reg [11:0]  divide_count,
  input              quotient_valid,
  input      [11:0]  quotient,
  output     [4:0]   large_count,
  output     [191:0] large_values,
  output reg [11:0]  frequency_total,
  output reg [7:0]   largest_symbol,
  output reg         done
);

  // cycle of the last quotient of the unadjusted frequencies
  localparam [8:0] LAST_TICK = 9'd265;

  reg        running;
  reg  [8:0] tick;
  reg  [7:0] symbol;
  reg [12:0] largest;

  reg        large_1;
  reg [11:0] large_value_1;
  reg  [7:0] count_1;
  reg        small_2;
  reg  [7:0] count_2;
  reg        small_3;
  reg  [7:0] count_3;

  // counts on their way into the file, newest first
  reg  [7:0] pending_count_0;
  reg  [8:0] pending_total_0;
  reg        pending_valid_1;
  reg  [7:0] pending_count_1;
  reg  [8:0] pending_total_1;
  reg        pending_valid_2;
  reg  [7:0] pending_count_2;
  reg  [8:0] pending_total_2;
  reg  [8:0] base_total;

  wire       pending_valid_0 = write1_enable;

  wire        issue_read = start | (running & (tick[1:0] == 2'd0) & (tick <= 9'd252));
  wire        symbol_active = running & (tick >= 9'd3) & (tick <= 9'd258);
  wire [1:0]  symbol_field = tick[1:0] + 2'd1;
  wire [15:0] symbol_count = read0_data[symbol_field*16 +: 16];
  wire        symbol_present = symbol_active & (symbol_count != 16'd0);
  wire        symbol_large = symbol_active & (symbol_count[15:8] != 8'd0);
  wire        symbol_small = symbol_present & ~symbol_large;

  enc_build_sorter u_sorter (
    .clk    (clk),
    .clear  (start),
    .insert (large_1),
    .value  (large_value_1),
    .count  (large_count),
    .values (large_values)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
    end else begin
      if (start)
        running <= 1'b1;
      else if (tick == LAST_TICK)
        running <= 1'b0;
      done <= running & (tick == LAST_TICK);
    end
  end

  always @(posedge clk) begin
    if (start)
      tick <= 9'd1;
    else if (running)
      tick <= tick + 9'd1;
  end

  // the summed counts, a word every four cycles
  always @(posedge clk) begin
    if (!rst_n) begin
      read0_enable <= 1'b0;
      read1_enable <= 1'b0;
      small_2 <= 1'b0;
      small_3 <= 1'b0;
      write1_enable <= 1'b0;
      pending_valid_1 <= 1'b0;
      pending_valid_2 <= 1'b0;
      divide_valid <= 1'b0;
      large_1 <= 1'b0;
    end else begin
      read0_enable <= issue_read;
      read1_enable <= symbol_small;
      small_2 <= read1_enable;
      small_3 <= small_2;
      write1_enable <= small_3;
      pending_valid_1 <= write1_enable;
      pending_valid_2 <= pending_valid_1;
      divide_valid <= symbol_present;
      large_1 <= symbol_large;
    end
  end

  always @(posedge clk) begin
    if (start)
      read0_address <= 6'd0;
    else if (read0_enable)
      read0_address <= read0_address + 6'd1;
  end

  // count of counts: read, add one behind the registered word, write back
  always @* begin
    if (pending_valid_0 & (pending_count_0 == count_3))
      base_total = pending_total_0;
    else if (pending_valid_1 & (pending_count_1 == count_3))
      base_total = pending_total_1;
    else if (pending_valid_2 & (pending_count_2 == count_3))
      base_total = pending_total_2;
    else
      base_total = read1_data[count_3[1:0]*16 +: 9];
  end

  wire [8:0] new_total = base_total + 9'd1;

  // the newest pending count is the one being written
  assign write1_address = pending_count_0[7:2];
  assign write1_data = {4{7'd0, pending_total_0}};
  assign write1_mask = {48'd0, 16'hffff} << {pending_count_0[1:0], 4'd0};

  always @(posedge clk) begin
    divide_count <= symbol_count[11:0];
    large_value_1 <= symbol_count[11:0];
    count_1 <= symbol_count[7:0];
    read1_address <= symbol_count[7:2];
    count_2 <= count_1;
    count_3 <= count_2;
    pending_count_1 <= pending_count_0;
    pending_total_1 <= pending_total_0;
    pending_count_2 <= pending_count_1;
    pending_total_2 <= pending_total_1;
  end

  always @(posedge clk) begin
    pending_count_0 <= count_3;
    pending_total_0 <= new_total;
  end

  // largest count, the lowest symbol on a tie
  always @(posedge clk) begin
    if (start) begin
      symbol <= 8'd0;
      largest <= 13'd0;
      largest_symbol <= 8'd0;
    end else if (symbol_active) begin
      symbol <= symbol + 8'd1;
      if (symbol_count[12:0] > largest) begin
        largest <= symbol_count[12:0];
        largest_symbol <= symbol;
      end
    end
  end

  // sum of the unadjusted frequencies
  always @(posedge clk) begin
    if (start)
      frequency_total <= 12'd0;
    else if (running & quotient_valid)
      frequency_total <= frequency_total + quotient;
  end

endmodule
