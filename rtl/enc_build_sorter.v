module enc_build_sorter (
  input              clk,
  input              clear,
  input              insert,
  input      [11:0]  value,
  output reg [4:0]   count,
  output     [191:0] values
);

  // up to 16 counts of 256 or more, kept in ascending order
  wire [15:0] greater;

  genvar index;
  generate
    for (index = 0; index < 16; index = index + 1) begin : gen_entry
      localparam [4:0] POSITION = index;

      reg [11:0] entry;

      assign greater[index] = (POSITION < count) & (entry > value);
      assign values[index*12 +: 12] = entry;

      if (index == 0) begin : gen_first
        always @(posedge clk)
          if (insert & (greater[0] | (count == 5'd0)))
            entry <= value;
      end else begin : gen_next
        always @(posedge clk) begin
          if (insert & greater[index-1])
            entry <= values[(index-1)*12 +: 12];
          else if (insert & (greater[index] | (POSITION == count)))
            entry <= value;
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (clear)
      count <= 5'd0;
    else if (insert)
      count <= count + 5'd1;
  end

endmodule
