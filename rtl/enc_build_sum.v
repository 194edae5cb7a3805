module enc_build_sum #(
  parameter FILES = 2
) (
  input                     clk,
  input                     rst_n,
  input                     start,
  input  [FILES*64-1:0]     read_data,
  output reg                read_enable,
  output reg [5:0]          read_address,
  output reg                sum_write,
  output reg [5:0]          sum_address,
  output reg [63:0]         sum_data,
  output reg                clear_write,
  output reg [5:0]          clear_address,
  output reg                done,
  output reg [8:0]          present,
  output reg [7:0]          last_symbol
);

  reg        reading;
  reg        arrive_1;
  reg  [5:0] address_1;
  reg        arrive_2;
  reg  [5:0] address_2;


  // counts of every file added field by field
  reg [63:0] sums;
  integer file;
  integer field;

  always @* begin
    sums = read_data[63:0];
    for (file = 1; file < FILES; file = file + 1)
      for (field = 0; field < 4; field = field + 1)
        sums[field*16 +: 16] = sums[field*16 +: 16] + read_data[file*64 + field*16 +: 16];
  end

  wire [3:0] nonzero;
  assign nonzero[0] = (sum_data[15:0] != 16'd0);
  assign nonzero[1] = (sum_data[31:16] != 16'd0);
  assign nonzero[2] = (sum_data[47:32] != 16'd0);
  assign nonzero[3] = (sum_data[63:48] != 16'd0);

  wire [2:0] nonzero_count = {2'd0, nonzero[0]} + {2'd0, nonzero[1]} + {2'd0, nonzero[2]} + {2'd0, nonzero[3]};

  wire [1:0] last_field = nonzero[3] ? 2'd3 : (nonzero[2] ? 2'd2 : (nonzero[1] ? 2'd1 : 2'd0));

  // read every word of every file; files other than 0 are cleared behind the read
  always @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_enable <= 1'b0;
      clear_write <= 1'b0;
      arrive_1 <= 1'b0;
      arrive_2 <= 1'b0;
      sum_write <= 1'b0;
    end else begin
      if (start) begin
        reading <= 1'b1;
        read_enable <= 1'b1;
        clear_write <= 1'b1;
      end else if (read_address == 6'd63) begin
        reading <= 1'b0;
        read_enable <= 1'b0;
        clear_write <= 1'b0;
      end
      arrive_1 <= read_enable;
      arrive_2 <= arrive_1;
      sum_write <= arrive_2;
    end
  end

  always @(posedge clk) begin
    if (start) begin
      read_address <= 6'd0;
      clear_address <= 6'd0;
    end else if (reading) begin
      read_address <= read_address + 6'd1;
      clear_address <= clear_address + 6'd1;
    end
    address_1 <= read_address;
    address_2 <= address_1;
    if (arrive_2) begin
      sum_address <= address_2;
      sum_data <= sums;
    end
  end

  // present symbols and the last of them, for a block of one symbol
  always @(posedge clk) begin
    if (!rst_n)
      done <= 1'b0;
    else
      done <= sum_write & (sum_address == 6'd63);
  end

  always @(posedge clk) begin
    if (start) begin
      present <= 9'd0;
      last_symbol <= 8'd0;
    end else if (sum_write) begin
      present <= present + {6'd0, nonzero_count};
      if (nonzero != 4'd0)
        last_symbol <= {sum_address, last_field};
    end
  end

endmodule
