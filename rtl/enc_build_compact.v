module enc_build_compact (
  input              clk,
  input              rst_n,
  input              start,
  output reg         read_enable,
  output reg [5:0]   read_address,
  input      [63:0]  read_data,
  output reg         write_enable,
  output reg [5:0]   write_address,
  output reg [63:0]  write_data,
  input      [4:0]   large_count,
  input      [191:0] large_values,
  output reg [6:0]   small_runs,
  output reg [6:0]   total_runs,
  output reg         done
);

  localparam [6:0] LAST_WORD_TICK = 7'd66;
  localparam [6:0] LAST_TICK = 7'd70;
  localparam [6:0] FLUSH_TICK = 7'd72;

  reg        running;
  reg  [6:0] tick;

  reg [63:0] packed_records;
  reg  [2:0] packed_count;
  reg        packed_small;
  reg [47:0] pending;
  reg  [1:0] pending_count;

  // runs of the count of counts: {multiplicity - 1, count} for counts below 256
  wire        word_active = running & (tick >= 7'd3) & (tick <= LAST_WORD_TICK);
  wire        large_active = running & (tick > LAST_WORD_TICK) & (tick <= LAST_TICK);
  wire [5:0]  word_index = tick[5:0] - 6'd3;
  wire [1:0]  large_group = tick[1:0] + 2'd1;

  reg  [63:0] records;
  reg  [3:0]  record_valid;
  integer field;

  always @* begin
    for (field = 0; field < 4; field = field + 1) begin
      if (large_active) begin
        records[field*16 +: 16] = {4'd0, large_values[(large_group*4 + field)*12 +: 12]};
        record_valid[field] = ({1'b0, large_group, field[1:0]} < large_count);
      end else begin
        records[field*16 +: 16] = {read_data[field*16 +: 8] - 8'd1, word_index, field[1:0]};
        record_valid[field] = word_active & (read_data[field*16 +: 16] != 16'd0);
      end
    end
  end

  // valid records moved to the front
  reg [63:0] compacted;
  reg  [2:0] compacted_count;
  integer record;
  integer position;

  // each field is written at a constant position: a store at a variable position
  // comes back from a netlist writer as an out-of-range part select, which a
  // simulator may read as zero
  always @* begin
    compacted = 64'd0;
    compacted_count = 3'd0;
    for (record = 0; record < 4; record = record + 1) begin
      for (position = 0; position <= record; position = position + 1)
        if (record_valid[record] & (compacted_count == position[2:0]))
          compacted[position*16 +: 16] = records[record*16 +: 16];
      compacted_count = compacted_count + {2'd0, record_valid[record]};
    end
  end

  // append to the pending records and write every full word
  reg [111:0] joined;
  reg  [2:0]  offset;
  integer slot;

  always @* begin
    joined = 112'd0;
    for (slot = 0; slot < 7; slot = slot + 1) begin
      offset = slot[2:0] - {1'b0, pending_count};
      if (slot[2:0] < {1'b0, pending_count})
        joined[slot*16 +: 16] = pending[slot*16 +: 16];
      else if (offset < 3'd4)
        joined[slot*16 +: 16] = packed_records[offset[1:0]*16 +: 16];
    end
  end

  wire [2:0] joined_count = {1'b0, pending_count} + packed_count;
  wire       word_full = joined_count[2];
  wire       flush = running & (tick == FLUSH_TICK) & (pending_count != 2'd0);

  always @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
      read_enable <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      if (start)
        running <= 1'b1;
      else if (tick == FLUSH_TICK)
        running <= 1'b0;
      done <= running & (tick == FLUSH_TICK);
      read_enable <= start | (running & (tick <= 7'd63) & read_enable);
      write_enable <= running & (word_full | flush);
    end
  end

  always @(posedge clk) begin
    if (start) begin
      tick <= 7'd1;
      read_address <= 6'd0;
      write_address <= 6'd63;
      small_runs <= 7'd0;
      pending_count <= 2'd0;
      packed_count <= 3'd0;
    end else begin
      if (running)
        tick <= tick + 7'd1;
      if (read_enable)
        read_address <= read_address + 6'd1;
      if (word_full | flush)
        write_address <= write_address + 6'd1;
      if (packed_small)
        small_runs <= small_runs + {4'd0, packed_count};
      if (tick == FLUSH_TICK)
        total_runs <= small_runs + {2'd0, large_count};
      if (flush)
        pending_count <= 2'd0;
      else
        pending_count <= joined_count[1:0];
      packed_count <= compacted_count;
    end
  end

  // the datapath holds between blocks, from the cycle after the last flush to the next start
  always @(posedge clk) begin
    packed_small <= word_active;
    if (start | running) begin
      packed_records <= compacted;
      if (word_full)
        pending <= joined[111:64];
      else
        pending <= joined[47:0];
      write_data <= flush ? {16'd0, pending} : joined[63:0];
    end
  end

endmodule
