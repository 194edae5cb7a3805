module enc_build_table (
  input              clk,
  input              rst_n,
  input              start,
  input              write_tables,
  output reg         read0_enable,
  output reg [5:0]   read0_address,
  input      [63:0]  read0_data,
  output reg         clear1_enable,
  output reg [5:0]   clear1_address,
  output reg         divide_valid,
  output reg [11:0]  divide_count,
  output reg [5:0]   divide_side,
  input              quotient_valid,
  input      [11:0]  quotient,
  input      [11:0]  quotient_count,
  input      [5:0]   quotient_side,
  input      [131:0] limit_weights,
  input      [98:0]  limit_counts,
  input      [98:0]  thresholds,
  input      [7:0]   largest_symbol,
  input      [11:0]  deficit,
  output reg         table_we,
  output reg [7:0]   table_addr,
  output reg [63:0]  table_wdata,
  output reg [15:0]  huffman_bits,
  output reg [23:0]  rans_log,
  output reg         done
);

  localparam [8:0] LAST_TICK = 9'd280;

  reg        running;
  reg  [8:0] tick;
  reg  [7:0] symbol;
  reg [98:0] seen;

  reg        frequency_valid;
  reg [11:0] frequency;
  reg [11:0] frequency_count;
  reg  [3:0] frequency_length;
  reg        frequency_present;

  reg        normal_valid;
  reg [11:0] normal_divisor;
  reg  [9:0] normal_side;
  reg [11:0] price_count;
  reg  [3:0] price_position;
  reg  [7:0] price_fraction;
  reg        price_valid;
  reg [15:0] price_low_product;
  reg [15:0] price_high_product;
  reg [15:0] price_position_product;
  reg        price_sum_valid;
  reg [23:0] price_sum;
  reg        huffman_valid;
  reg        huffman_sum_valid;
  reg [13:0] huffman_low_product;
  reg [13:0] huffman_high_product;
  reg [15:0] huffman_product;

  reg [120:0] codes;
  reg  [12:0] cumulative;
  reg  [3:0]  code_step;
  reg  [8:0]  length_count;
  reg  [9:0]  previous_code;

  wire        reciprocal_valid;
  wire [23:0] reciprocal_quotient;
  wire [11:0] reciprocal_divisor;
  wire [9:0]  reciprocal_side;

  wire        issue_read = start | (running & (tick[1:0] == 2'd0) & (tick <= 9'd252));
  wire        symbol_active = running & (tick >= 9'd3) & (tick <= 9'd258);
  wire [1:0]  symbol_field = tick[1:0] + 2'd1;
  wire [15:0] symbol_count = read0_data[symbol_field*16 +: 16];
  wire        present = (symbol_count != 16'd0);

  // code length: the levels whose threshold leaf this symbol does not pass
  reg  [10:0] included;
  reg  [10:0] equal;
  reg  [3:0]  code_length;
  integer level;
  integer counter;

  always @* begin
    code_length = 4'd0;
    for (level = 0; level < 11; level = level + 1) begin
      equal[level] = present & (symbol_count[11:0] == limit_weights[level*12 +: 12]);
      included[level] = present & ((symbol_count[11:0] < limit_weights[level*12 +: 12])
                        | (equal[level] & (seen[level*9 +: 9] < limit_counts[level*9 +: 9])));
      code_length = code_length + {3'd0, included[level]};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
      read0_enable <= 1'b0;
      clear1_enable <= 1'b0;
      divide_valid <= 1'b0;
      frequency_valid <= 1'b0;
      normal_valid <= 1'b0;
      price_valid <= 1'b0;
      price_sum_valid <= 1'b0;
      huffman_valid <= 1'b0;
      huffman_sum_valid <= 1'b0;
      table_we <= 1'b0;
    end else begin
      if (start)
        running <= 1'b1;
      else if (tick == LAST_TICK)
        running <= 1'b0;
      done <= running & (tick == LAST_TICK);
      read0_enable <= issue_read;
      clear1_enable <= start | (clear1_enable & (clear1_address != 6'd63));
      divide_valid <= symbol_active;
      huffman_valid <= divide_valid;
      huffman_sum_valid <= huffman_valid;
      frequency_valid <= quotient_valid & running;
      normal_valid <= frequency_valid;
      price_valid <= normal_valid;
      price_sum_valid <= price_valid;
      table_we <= reciprocal_valid & write_tables;
    end
  end

  always @(posedge clk) begin
    if (start) begin
      tick <= 9'd1;
      read0_address <= 6'd0;
      clear1_address <= 6'd0;
      seen <= 99'd0;
    end else begin
      if (running)
        tick <= tick + 9'd1;
      if (read0_enable)
        read0_address <= read0_address + 6'd1;
      if (clear1_enable)
        clear1_address <= clear1_address + 6'd1;
      if (symbol_active)
        for (counter = 0; counter < 11; counter = counter + 1)
          if (equal[counter])
            seen[counter*9 +: 9] <= seen[counter*9 +: 9] + 9'd1;
    end
  end

  // towards the frequency division
  always @(posedge clk) begin
    if (start)
      symbol <= 8'd0;
    else if (symbol_active)
      symbol <= symbol + 8'd1;
    if (symbol_active) begin
      divide_count <= symbol_count[11:0];
      divide_side <= {present, (symbol == largest_symbol), code_length};
    end
  end

  // huffman bits: sum of count times length
  always @(posedge clk) begin
    if (divide_valid) begin
      huffman_low_product <= {2'd0, divide_count} * {12'd0, divide_side[1:0]};
      huffman_high_product <= {2'd0, divide_count} * {12'd0, divide_side[3:2]};
    end
    if (huffman_valid)
      huffman_product <= {2'd0, huffman_low_product} + {huffman_high_product, 2'd0};
    if (start)
      huffman_bits <= 16'd0;
    else if (huffman_sum_valid)
      huffman_bits <= huffman_bits + huffman_product;
  end

  // final frequency: the deficit goes to the largest count
  always @(posedge clk) begin
    if (quotient_valid & running) begin
      frequency <= quotient_side[4] ? quotient + deficit : quotient;
      frequency_count <= quotient_count;
      frequency_length <= quotient_side[3:0];
      frequency_present <= quotient_side[5];
    end
  end

  // leading one of f, the divisor with its leading one at bit 11, and lg(f)
  reg  [3:0]  leading;
  integer position;

  always @* begin
    leading = 4'd0;
    for (position = 0; position < 12; position = position + 1)
      if (frequency[position])
        leading = position[3:0];
  end

  wire [11:0] shifted = frequency << (4'd11 - leading);
  wire        power_of_two = (shifted[10:0] == 11'd0);

  reg  [7:0]  log_fraction;

  always @* begin
    case (shifted[10:7])
      4'd0:  log_fraction = 8'd0;
      4'd1:  log_fraction = 8'd22;
      4'd2:  log_fraction = 8'd44;
      4'd3:  log_fraction = 8'd63;
      4'd4:  log_fraction = 8'd82;
      4'd5:  log_fraction = 8'd100;
      4'd6:  log_fraction = 8'd118;
      4'd7:  log_fraction = 8'd134;
      4'd8:  log_fraction = 8'd150;
      4'd9:  log_fraction = 8'd165;
      4'd10: log_fraction = 8'd179;
      4'd11: log_fraction = 8'd193;
      4'd12: log_fraction = 8'd207;
      4'd13: log_fraction = 8'd220;
      4'd14: log_fraction = 8'd232;
      default: log_fraction = 8'd244;
    endcase
  end

  always @(posedge clk) begin
    if (frequency_valid) begin
      normal_divisor <= shifted;
      normal_side <= {frequency_present, power_of_two, leading, frequency_length};
      price_count <= frequency_present ? frequency_count : 12'd0;
      price_position <= leading;
      price_fraction <= log_fraction;
    end
  end

  // rans price term: count times lg(f) = count * 256 * position + count * fraction
  always @(posedge clk) begin
    if (normal_valid) begin
      price_low_product <= {4'd0, price_count} * {12'd0, price_fraction[3:0]};
      price_high_product <= {4'd0, price_count} * {12'd0, price_fraction[7:4]};
      price_position_product <= {4'd0, price_count} * {12'd0, price_position};
    end
    if (price_valid)
      price_sum <= {8'd0, price_low_product} + {4'd0, price_high_product, 4'd0} + {price_position_product, 8'd0};
    if (start)
      rans_log <= 24'd0;
    else if (price_sum_valid)
      rans_log <= rans_log + price_sum;
  end

  enc_build_reciprocal #(
    .SIDE (10)
  ) u_reciprocal (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (normal_valid),
    .in_divisor   (normal_divisor),
    .in_side      (normal_side),
    .out_valid    (reciprocal_valid),
    .out_quotient (reciprocal_quotient),
    .out_divisor  (reciprocal_divisor),
    .out_side     (reciprocal_side)
  );

  // canonical first codes, shortest first, next(l) = (next(l - 1) + count(l - 1)) * 2
  // with count(l) = a(l) - a(l + 1). They are ready long before the first table word.
  wire        code_shift = (code_step != 4'd12);
  wire [3:0]  upper_level = code_shift ? code_step - 4'd1 : 4'd0;
  wire [3:0]  lower_level = (code_step < 4'd11) ? code_step : 4'd0;
  reg  [8:0]  upper_leaves;
  reg  [8:0]  lower_leaves;
  integer     count_level;

  always @* begin
    upper_leaves = 9'd0;
    lower_leaves = 9'd0;
    for (count_level = 0; count_level < 11; count_level = count_level + 1) begin
      if (upper_level == count_level[3:0])
        upper_leaves = thresholds[count_level*9 +: 9];
      if ((code_step < 4'd11) & (lower_level == count_level[3:0]))
        lower_leaves = thresholds[count_level*9 +: 9];
    end
  end
  wire [10:0] next_code = (code_step == 4'd1) ? 11'd0 : {previous_code + {1'b0, length_count}, 1'b0};

  // table word: canonical code, length, f, cum and the reciprocal
  wire        out_present = reciprocal_side[9];
  wire        out_power = reciprocal_side[8];
  wire [3:0]  out_leading = reciprocal_side[7:4];
  wire [3:0]  out_length = reciprocal_side[3:0];
  wire [11:0] out_frequency = reciprocal_divisor >> (4'd11 - out_leading);
  wire [24:0] out_reciprocal = out_power ? 25'h1000000 : {1'b1, reciprocal_quotient + 24'd1};
  wire        coded = (out_length != 4'd0);
  wire [3:0]  code_index = coded ? out_length - 4'd1 : 4'd0;
  reg  [10:0] out_code;
  integer     code_level;
  integer     update_level;

  always @* begin
    out_code = 11'd0;
    for (code_level = 0; code_level < 11; code_level = code_level + 1)
      if (code_index == code_level[3:0])
        out_code = codes[code_level*11 +: 11];
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      code_step <= 4'd12;
    end else if (start) begin
      code_step <= 4'd1;
      previous_code <= 10'd0;
    end else if (code_shift) begin
      code_step <= code_step + 4'd1;
      length_count <= upper_leaves - lower_leaves;
      previous_code <= next_code[9:0];
    end
  end

  always @(posedge clk) begin
    if (start) begin
      codes <= 121'd0;
      cumulative <= 13'd0;
      table_addr <= 8'hff;
    end else if (code_shift) begin
      codes <= {next_code, codes[120:11]};
    end else if (reciprocal_valid) begin
      for (update_level = 0; update_level < 11; update_level = update_level + 1)
        if (coded & (code_index == update_level[3:0]))
          codes[update_level*11 +: 11] <= out_code + 11'd1;
      if (out_present)
        cumulative <= cumulative + {1'b0, out_frequency};
      table_addr <= table_addr + 8'd1;
    end
  end

  always @(posedge clk) begin
    if (reciprocal_valid) begin
      table_wdata[10:0] <= coded ? out_code : 11'd0;
      table_wdata[14:11] <= out_length;
      table_wdata[26:15] <= out_present ? out_frequency : 12'd0;
      table_wdata[38:27] <= cumulative[11:0];
      table_wdata[63:39] <= out_present ? out_reciprocal : 25'd0;
    end
  end

endmodule
