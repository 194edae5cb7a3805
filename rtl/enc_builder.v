module enc_builder #(
  parameter LANES = 2
) (
  input                                          clk,
  input                                          rst_n,
  input                                          scan_en,
  input                                          start,
  input      [12:0]                              block_len,
  input      [1:0]                               mode,
  input      [1:0]                               busy_lanes,
  input                                          tables_free,
  output                                         busy,
  output reg                                     done,
  output reg [1:0]                               coder,
  output reg [7:0]                               symbol,
  output     [11:0]                              cycles,
  output     [((LANES > 2) ? LANES : 2)-1:0]     rf_ren,
  output     [((LANES > 2) ? LANES : 2)*6-1:0]   rf_raddr,
  input      [((LANES > 2) ? LANES : 2)*64-1:0]  rf_rdata,
  output     [((LANES > 2) ? LANES : 2)-1:0]     rf_wen,
  output     [((LANES > 2) ? LANES : 2)*6-1:0]   rf_waddr,
  output     [((LANES > 2) ? LANES : 2)*64-1:0]  rf_wdata,
  output     [((LANES > 2) ? LANES : 2)*64-1:0]  rf_wmask,
  output                                         table_we,
  output     [7:0]                               table_addr,
  output     [63:0]                              table_wdata
);

  localparam FILES = (LANES > 2) ? LANES : 2;

  localparam [3:0] PHASE_IDLE = 4'd0;
  localparam [3:0] PHASE_SUM = 4'd1;
  localparam [3:0] PHASE_CENSUS = 4'd2;
  localparam [3:0] PHASE_COMPACT = 4'd3;
  localparam [3:0] PHASE_MERGE = 4'd4;
  localparam [3:0] PHASE_THRESHOLD = 4'd5;
  localparam [3:0] PHASE_WAIT = 4'd6;
  localparam [3:0] PHASE_TABLE = 4'd7;
  localparam [3:0] PHASE_PRICE = 4'd8;
  localparam [3:0] PHASE_CHOOSE = 4'd9;
  localparam [3:0] PHASE_CLEAR = 4'd10;

  wire gclk;

  reg  [3:0]  phase;
  reg         busy_q;
  reg  [12:0] length;
  reg  [11:0] cycle_count;
  reg  [FILES*64-1:0] read_data;

  reg         census_start;
  reg         compact_start;
  reg         merge_start;
  reg         threshold_start;
  reg         table_start;
  reg         clear_enable;
  reg  [5:0]  clear_address;


  wire        sum_read_enable;
  wire [5:0]  sum_read_address;
  wire        sum_write;
  wire [5:0]  sum_address;
  wire [63:0] sum_data;
  wire        sum_clear_write;
  wire [5:0]  sum_clear_address;
  wire        sum_done;
  wire [8:0]  present;
  wire [7:0]  largest_symbol;
  wire [7:0]  last_symbol;

  wire        census_read0_enable;
  wire [5:0]  census_read0_address;
  wire        census_read1_enable;
  wire [5:0]  census_read1_address;
  wire        census_write1_enable;
  wire [5:0]  census_write1_address;
  wire [63:0] census_write1_data;
  wire [63:0] census_write1_mask;
  wire        census_divide_valid;
  wire [11:0] census_divide_count;
  wire [4:0]  large_count;
  wire [191:0] large_values;
  wire [11:0] frequency_total;
  wire        census_done;

  wire        compact_read_enable;
  wire [5:0]  compact_read_address;
  wire        compact_write_enable;
  wire [5:0]  compact_write_address;
  wire [63:0] compact_write_data;
  wire [6:0]  small_runs;
  wire [6:0]  total_runs;
  wire        compact_done;

  wire        merge_read_enable;
  wire [5:0]  merge_read_address;
  wire        merge_finished;
  wire        merge_draining;
  wire        merge_clk;
  wire [98:0] thresholds;

  wire        threshold_read_enable;
  wire [5:0]  threshold_read_address;
  wire [131:0] limit_weights;
  wire [98:0] limit_counts;
  wire        threshold_done;

  wire        table_read0_enable;
  wire [5:0]  table_read0_address;
  wire        table_clear1_enable;
  wire [5:0]  table_clear1_address;
  wire        table_divide_valid;
  wire [11:0] table_divide_count;
  wire [5:0]  table_divide_side;
  wire [15:0] huffman_bits;
  wire [23:0] rans_log;
  wire        table_done;

  wire        quotient_valid;
  wire [11:0] quotient;
  wire [11:0] quotient_count;
  wire [5:0]  quotient_side;

  wire write_tables = (mode != 2'd3);
  wire single = (present <= 9'd1);

  enc_clock_gate u_gate (
    .clk     (clk),
    .enable  (start | busy_q | done | ~rst_n),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // every file output is registered before use, in the cycle after a read of that file
  reg  [FILES-1:0] read_q;
  integer          file_index;

  always @(posedge gclk)
    read_q <= rf_ren;

  always @(posedge gclk)
    for (file_index = 0; file_index < FILES; file_index = file_index + 1)
      if (read_q[file_index])
        read_data[file_index*64 +: 64] <= rf_rdata[file_index*64 +: 64];

  // steps of the build
  always @(posedge gclk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      busy_q <= 1'b0;
      done <= 1'b0;
      census_start <= 1'b0;
      compact_start <= 1'b0;
      merge_start <= 1'b0;
      threshold_start <= 1'b0;
      table_start <= 1'b0;
      clear_enable <= 1'b0;
    end else begin
      done <= 1'b0;
      census_start <= 1'b0;
      compact_start <= 1'b0;
      merge_start <= 1'b0;
      threshold_start <= 1'b0;
      table_start <= 1'b0;
      case (phase)
        PHASE_IDLE: begin
          if (start) begin
            phase <= PHASE_SUM;
            busy_q <= 1'b1;
          end
        end
        PHASE_SUM: begin
          if (sum_done & single) begin
            phase <= PHASE_CLEAR;
            clear_enable <= 1'b1;
          end else if (sum_done) begin
            phase <= PHASE_CENSUS;
            census_start <= 1'b1;
          end
        end
        PHASE_CENSUS: begin
          if (census_done) begin
            phase <= PHASE_COMPACT;
            compact_start <= 1'b1;
          end
        end
        PHASE_COMPACT: begin
          if (compact_done) begin
            phase <= PHASE_MERGE;
            merge_start <= 1'b1;
          end
        end
        PHASE_MERGE: begin
          if (merge_finished & ~merge_start) begin
            phase <= PHASE_THRESHOLD;
            threshold_start <= 1'b1;
          end
        end
        PHASE_THRESHOLD: begin
          if (threshold_done)
            phase <= PHASE_WAIT;
        end
        PHASE_WAIT: begin
          if (tables_free | ~write_tables) begin
            phase <= PHASE_TABLE;
            table_start <= 1'b1;
          end
        end
        PHASE_TABLE: begin
          if (table_done)
            phase <= PHASE_PRICE;
        end
        PHASE_PRICE: begin
          phase <= PHASE_CHOOSE;
        end
        PHASE_CHOOSE: begin
          phase <= PHASE_IDLE;
          busy_q <= 1'b0;
          done <= 1'b1;
        end
        default: begin
          if (clear_address == 6'd63) begin
            phase <= PHASE_IDLE;
            busy_q <= 1'b0;
            done <= 1'b1;
            clear_enable <= 1'b0;
          end
        end
      endcase
    end
  end

  always @(posedge gclk) begin
    if (start & ~busy_q)
      length <= block_len;
  end

  always @(posedge gclk) begin
    if (start)
      clear_address <= 6'd0;
    else if (clear_enable)
      clear_address <= clear_address + 6'd1;
  end

  // build time from start to done, saturating, without the wait for the code tables
  always @(posedge gclk) begin
    if (!rst_n)
      cycle_count <= 12'd0;
    else if (start)
      cycle_count <= 12'd1;
    else if (busy_q & (cycle_count != 12'hfff) & ((phase != PHASE_WAIT) | tables_free | ~write_tables))
      cycle_count <= cycle_count + 12'd1;
  end

  assign cycles = cycle_count;
  assign busy = busy_q;

  enc_build_sum #(
    .FILES (FILES)
  ) u_sum (
    .clk            (gclk),
    .rst_n          (rst_n),
    .start          (start & ~busy_q),
    .read_data      (read_data),
    .read_enable    (sum_read_enable),
    .read_address   (sum_read_address),
    .sum_write      (sum_write),
    .sum_address    (sum_address),
    .sum_data       (sum_data),
    .clear_write    (sum_clear_write),
    .clear_address  (sum_clear_address),
    .done           (sum_done),
    .present        (present),
    .last_symbol    (last_symbol)
  );

  enc_build_census u_census (
    .clk             (gclk),
    .rst_n           (rst_n),
    .start           (census_start),
    .read0_enable    (census_read0_enable),
    .read0_address   (census_read0_address),
    .read0_data      (read_data[63:0]),
    .read1_enable    (census_read1_enable),
    .read1_address   (census_read1_address),
    .read1_data      (read_data[127:64]),
    .write1_enable   (census_write1_enable),
    .write1_address  (census_write1_address),
    .write1_data     (census_write1_data),
    .write1_mask     (census_write1_mask),
    .divide_valid    (census_divide_valid),
    .divide_count    (census_divide_count),
    .quotient_valid  (quotient_valid),
    .quotient        (quotient),
    .large_count     (large_count),
    .large_values    (large_values),
    .frequency_total (frequency_total),
    .largest_symbol  (largest_symbol),
    .done            (census_done)
  );

  enc_build_compact u_compact (
    .clk           (gclk),
    .rst_n         (rst_n),
    .start         (compact_start),
    .read_enable   (compact_read_enable),
    .read_address  (compact_read_address),
    .read_data     (read_data[127:64]),
    .write_enable  (compact_write_enable),
    .write_address (compact_write_address),
    .write_data    (compact_write_data),
    .large_count   (large_count),
    .large_values  (large_values),
    .small_runs    (small_runs),
    .total_runs    (total_runs),
    .done          (compact_done)
  );

  // the package-merge holds most of the builder's flops and works only in its own phase,
  // so it has a gate of its own; it stays open until the reads in flight have arrived,
  // and the outputs then hold until the next block clears the unit
  enc_clock_gate u_merge_gate (
    .clk     (clk),
    .enable  (merge_start | (phase == PHASE_MERGE) | merge_draining | ~rst_n),
    .scan_en (scan_en),
    .gclk    (merge_clk)
  );

  enc_build_merge u_merge (
    .clk          (merge_clk),
    .clear        (merge_start),
    .active       (phase == PHASE_MERGE),
    .item_limit   ({present[7:0], 1'b0} - 9'd2),
    .small_runs   (small_runs),
    .total_runs   (total_runs),
    .read_enable  (merge_read_enable),
    .read_address (merge_read_address),
    .read_data    (read_data[127:64]),
    .finished     (merge_finished),
    .thresholds   (thresholds),
    .draining     (merge_draining)
  );

  enc_build_threshold u_threshold (
    .clk           (gclk),
    .rst_n         (rst_n),
    .start         (threshold_start),
    .read_enable   (threshold_read_enable),
    .read_address  (threshold_read_address),
    .read_data     (read_data[127:64]),
    .small_runs    (small_runs),
    .total_runs    (total_runs),
    .thresholds    (thresholds),
    .limit_weights (limit_weights),
    .limit_counts  (limit_counts),
    .done          (threshold_done)
  );

  enc_build_table u_table (
    .clk            (gclk),
    .rst_n          (rst_n),
    .start          (table_start),
    .write_tables   (write_tables),
    .read0_enable   (table_read0_enable),
    .read0_address  (table_read0_address),
    .read0_data     (read_data[63:0]),
    .clear1_enable  (table_clear1_enable),
    .clear1_address (table_clear1_address),
    .divide_valid   (table_divide_valid),
    .divide_count   (table_divide_count),
    .divide_side    (table_divide_side),
    .quotient_valid (quotient_valid),
    .quotient       (quotient),
    .quotient_count (quotient_count),
    .quotient_side  (quotient_side),
    .limit_weights  (limit_weights),
    .limit_counts   (limit_counts),
    .thresholds     (thresholds),
    .largest_symbol (largest_symbol),
    .deficit        (12'd0 - frequency_total),
    .table_we       (table_we),
    .table_addr     (table_addr),
    .table_wdata    (table_wdata),
    .huffman_bits   (huffman_bits),
    .rans_log       (rans_log),
    .done           (table_done)
  );

  // unadjusted frequencies, for the census sum and for the table pass
  enc_build_frequency #(
    .SIDE (6)
  ) u_frequency (
    .clk           (gclk),
    .rst_n         (rst_n),
    .block_len     (length),
    .in_valid      (census_divide_valid | table_divide_valid),
    .in_count      (census_divide_valid ? census_divide_count : table_divide_count),
    .in_side       (table_divide_side),
    .out_valid     (quotient_valid),
    .out_frequency (quotient),
    .out_count     (quotient_count),
    .out_side      (quotient_side)
  );

  // file 0 holds the summed counts, file 1 the count of counts and then the runs.
  // The other files are only cleared.
  wire [5:0] file0_read_address = ({6{sum_read_enable}} & sum_read_address)
                                | ({6{census_read0_enable}} & census_read0_address)
                                | ({6{table_read0_enable}} & table_read0_address);
  wire [5:0] file1_read_address = ({6{sum_read_enable}} & sum_read_address)
                                | ({6{census_read1_enable}} & census_read1_address)
                                | ({6{compact_read_enable}} & compact_read_address)
                                | ({6{merge_read_enable}} & merge_read_address)
                                | ({6{threshold_read_enable}} & threshold_read_address);
  wire [5:0] file0_write_address = ({6{sum_write}} & sum_address)
                                 | ({6{table_read0_enable}} & table_read0_address)
                                 | ({6{clear_enable}} & clear_address);
  wire [5:0] file1_write_address = ({6{sum_clear_write}} & sum_clear_address)
                                 | ({6{census_write1_enable}} & census_write1_address)
                                 | ({6{compact_write_enable}} & compact_write_address)
                                 | ({6{table_clear1_enable}} & table_clear1_address);
  wire [63:0] file1_write_data = ({64{census_write1_enable}} & census_write1_data)
                               | ({64{compact_write_enable}} & compact_write_data);

  assign rf_ren[0] = sum_read_enable | census_read0_enable | table_read0_enable;
  assign rf_raddr[5:0] = file0_read_address;
  assign rf_wen[0] = sum_write | table_read0_enable | clear_enable;
  assign rf_waddr[5:0] = file0_write_address;
  assign rf_wdata[63:0] = {64{sum_write}} & sum_data;
  assign rf_wmask[63:0] = {64{1'b1}};

  assign rf_ren[1] = sum_read_enable | census_read1_enable | compact_read_enable | merge_read_enable
                   | threshold_read_enable;
  assign rf_raddr[11:6] = file1_read_address;
  assign rf_wen[1] = sum_clear_write | census_write1_enable | compact_write_enable | table_clear1_enable;
  assign rf_waddr[11:6] = file1_write_address;
  assign rf_wdata[127:64] = file1_write_data;
  assign rf_wmask[127:64] = census_write1_enable ? census_write1_mask : {64{1'b1}};

  genvar file;
  generate
    for (file = 2; file < FILES; file = file + 1) begin : gen_file
      assign rf_ren[file] = sum_read_enable;
      assign rf_raddr[file*6 +: 6] = {6{sum_read_enable}} & sum_read_address;
      assign rf_wen[file] = sum_clear_write;
      assign rf_waddr[file*6 +: 6] = {6{sum_clear_write}} & sum_clear_address;
      assign rf_wdata[file*64 +: 64] = 64'd0;
      assign rf_wmask[file*64 +: 64] = {64{1'b1}};
    end
  endgenerate

  // prices in 1/256 bit, a tie going to raw, then huffman
  wire [24:0] price_raw = {1'b0, length, 11'd0};
  wire [24:0] price_huffman = {1'b0, huffman_bits + 16'd1024, 8'd0};
  reg  [24:0] price_rans;

  always @(posedge gclk) begin
    if (phase == PHASE_PRICE)
      price_rans <= 25'd786432 + {9'd0, busy_lanes, 14'd0} + {10'd0, busy_lanes, 13'd0}
                  + {1'b0, length, 11'd0} + {2'd0, length, 10'd0} - {1'b0, rans_log};
  end

  wire raw_best = (price_raw <= price_huffman) & (price_raw <= price_rans);
  wire huffman_best = (price_huffman <= price_rans);

  always @(posedge gclk) begin
    if (!rst_n) begin
      coder <= 2'd0;
      symbol <= 8'd0;
    end else if (phase == PHASE_CHOOSE) begin
      symbol <= 8'd0;
      if (mode == 2'd1)
        coder <= 2'd1;
      else if (mode == 2'd2)
        coder <= 2'd2;
      else if ((mode == 2'd3) | raw_best)
        coder <= 2'd0;
      else if (huffman_best)
        coder <= 2'd1;
      else
        coder <= 2'd2;
    end else if ((phase == PHASE_CLEAR) & (clear_address == 6'd63)) begin
      coder <= 2'd3;
      symbol <= last_symbol;
    end
  end

endmodule
