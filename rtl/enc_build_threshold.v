module enc_build_threshold (
  input              clk,
  input              rst_n,
  input              start,
  output reg         read_enable,
  output reg [5:0]   read_address,
  input      [63:0]  read_data,
  input      [6:0]   small_runs,
  input      [6:0]   total_runs,
  input      [98:0]  thresholds,
  output reg [131:0] limit_weights,
  output reg [98:0]  limit_counts,
  output reg         done
);

  reg        running;
  reg  [7:0] tick;
  reg        run_valid;
  reg [11:0] run_weight;
  reg  [8:0] run_size;
  reg  [8:0] leaves_before;
  reg  [8:0] group_start;
  reg [11:0] group_weight;

  // run i is in the registered word three cycles after the tick of its read
  wire [7:0]  read_tick = tick - 8'd3;
  wire [6:0]  read_index = read_tick[6:0];
  wire        read_active = running & (tick >= 8'd3) & (read_tick < {1'b0, total_runs});
  wire        read_large = (read_index >= small_runs);
  wire [15:0] record = read_data[read_index[1:0]*16 +: 16];

  wire [8:0]  leaves_after = leaves_before + run_size;

  // large counts are runs of one, so equal ones are counted from the first of them
  wire [8:0]  group_base = (run_weight == group_weight) ? group_start : leaves_before;

  wire issue_read = start | (running & (tick[1:0] == 2'd0) & ({tick[7:2], 2'd0} < {1'b0, total_runs}));
  wire scan_over = running & (tick >= 8'd3) & ~read_active & ~run_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
      read_enable <= 1'b0;
      run_valid <= 1'b0;
    end else begin
      if (start)
        running <= 1'b1;
      else if (scan_over)
        running <= 1'b0;
      done <= scan_over;
      read_enable <= issue_read;
      run_valid <= read_active;
    end
  end

  always @(posedge clk) begin
    run_weight <= read_large ? record[11:0] : {4'd0, record[7:0]};
    run_size <= read_large ? 9'd1 : {1'b0, record[15:8]} + 9'd1;
  end

  always @(posedge clk) begin
    if (start) begin
      tick <= 8'd1;
      read_address <= 6'd0;
      leaves_before <= 9'd0;
      group_start <= 9'd0;
      group_weight <= 12'd0;
    end else begin
      if (running)
        tick <= tick + 8'd1;
      if (read_enable)
        read_address <= read_address + 6'd1;
      if (run_valid) begin
        leaves_before <= leaves_after;
        group_start <= group_base;
        group_weight <= run_weight;
      end
    end
  end

  // the level-j threshold leaf is the a(j)-th leaf in count order
  integer level;

  always @(posedge clk) begin
    for (level = 0; level < 11; level = level + 1) begin
      if (start) begin
        limit_weights[level*12 +: 12] <= 12'd0;
        limit_counts[level*9 +: 9] <= 9'd0;
      end else if (run_valid & (thresholds[level*9 +: 9] > leaves_before)
                   & (thresholds[level*9 +: 9] <= leaves_after)) begin
        limit_weights[level*12 +: 12] <= run_weight;
        limit_counts[level*9 +: 9] <= thresholds[level*9 +: 9] - group_base;
      end
    end
  end

endmodule
