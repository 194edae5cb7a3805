module enc_table_copy (
  input             clk,
  input             rst_n,
  input             start,
  input             slot,
  input             rans,
  output reg        busy,
  output reg        done,
  output            table_read,
  output     [7:0]  table_address,
  input      [3:0]  table_length,
  input      [11:0] table_frequency,
  output reg        write_enable,
  output reg        write_slot,
  output reg [7:0]  write_word,
  output reg [63:0] write_data
);

  reg         reading;
  reg         rans_q;
  reg [7:0]   read_address;
  reg         valid_1;
  reg         valid_2;
  reg [3:0]   received;
  reg         group_0;
  reg         group_1;
  reg         group_2;
  reg [191:0] pack;

  // lengths are four bits and frequencies twelve, both little endian from bit 0 of the table
  wire [11:0] field = valid_2 ? (rans_q ? table_frequency : {8'd0, table_length}) : 12'd0;
  wire        write_now = group_0 | (rans_q & (group_1 | group_2));
  wire [7:0]  last_word = rans_q ? 8'd47 : 8'd15;

  assign table_read = reading;
  assign table_address = read_address;

  always @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      reading <= 1'b0;
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      received <= 4'd0;
      group_0 <= 1'b0;
      group_1 <= 1'b0;
      group_2 <= 1'b0;
      write_enable <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
      reading <= 1'b1;
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      received <= 4'd0;
      group_0 <= 1'b0;
      group_1 <= 1'b0;
      group_2 <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      if (read_address == 8'd255)
        reading <= 1'b0;
      valid_1 <= reading;
      valid_2 <= valid_1;
      if (valid_2)
        received <= received + 4'd1;
      group_0 <= valid_2 & (received == 4'd15);
      group_1 <= group_0;
      group_2 <= group_1;
      write_enable <= write_now;
      done <= write_enable & (write_word == last_word);
      if (done)
        busy <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (start) begin
      rans_q <= rans;
      write_slot <= slot;
      read_address <= 8'd0;
      write_word <= 8'hff;
    end else begin
      if (reading)
        read_address <= read_address + 8'd1;
      if (write_now)
        write_word <= write_word + 8'd1;
    end

    if (rans_q)
      pack <= {field, pack[191:12]};
    else
      pack <= {field[3:0], pack[191:4]};

    if (!rans_q)
      write_data <= pack[191:128];
    else if (group_0)
      write_data <= pack[63:0];
    else if (group_1)
      write_data <= pack[115:52];
    else
      write_data <= pack[167:104];
  end

endmodule
