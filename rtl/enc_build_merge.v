module enc_build_merge (
  input         clk,
  input         clear,
  input         active,
  input  [8:0]  item_limit,
  input  [6:0]  small_runs,
  input  [6:0]  total_runs,
  output reg    read_enable,
  output reg [5:0] read_address,
  input  [63:0] read_data,
  output        finished,
  output [98:0] thresholds,
  output        draining
);

  localparam ANCHORS = 495;

  wire [10:0]         request;
  wire [76:0]         fetch_index;
  wire [10:0]         grant;

  wire [11:2]         head_valid;
  wire [159:0]        head_straddle_weight;
  wire [11:2]         head_has_straddle;
  wire [11:2]         head_straddle_used;
  wire [159:0]        head_bulk_weight;
  wire [79:0]         head_bulk_count;
  wire [11:2]         head_odd;
  wire [39:0]         head_vary;
  wire [39:0]         head_stride;
  wire [ANCHORS-1:0]  head_anchor;
  wire [11:2]         done_empty;
  wire [10:1]         lower_take;

  reg  [10:0]         pointer_mask;
  reg  [10:0]         grant_1;
  reg  [6:0]          index_1;
  reg  [10:0]         grant_2;
  reg  [1:0]          field_2;
  reg                 large_2;
  reg  [10:0]         grant_3;
  reg  [1:0]          field_3;
  reg                 large_3;

  // round robin over the eleven leaf readers, one run read a cycle
  wire [10:0] asking = {11{active}} & request;
  wire [10:0] pending_high = asking & pointer_mask;
  wire [10:0] pending = (pending_high != 11'd0) ? pending_high : asking;
  assign grant = pending & (~pending + 11'd1);

  reg  [5:0] granted_word;
  reg  [6:0] granted_index;
  integer reader;

  always @* begin
    granted_index = 7'd0;
    for (reader = 0; reader < 11; reader = reader + 1)
      if (grant[reader])
        granted_index = fetch_index[reader*7 +: 7];
    granted_word = {1'b0, granted_index[6:2]};
  end

  wire asked = (asking != 11'd0);

  // reads still on their way to the levels
  assign draining = read_enable | (grant_1 != 11'd0) | (grant_2 != 11'd0) | (grant_3 != 11'd0);

  always @(posedge clk) begin
    if (clear) begin
      pointer_mask <= {11{1'b1}};
      grant_1 <= 11'd0;
      grant_2 <= 11'd0;
      grant_3 <= 11'd0;
      read_enable <= 1'b0;
    end else begin
      if (asked)
        pointer_mask <= ~((grant << 1) - 11'd1);
      grant_1 <= grant;
      grant_2 <= grant_1;
      grant_3 <= grant_2;
      read_enable <= asked;
    end
  end

  always @(posedge clk) begin
    index_1 <= granted_index;
    field_2 <= index_1[1:0];
    large_2 <= (index_1 >= small_runs);
    field_3 <= field_2;
    large_3 <= large_2;
    read_address <= asked ? granted_word : 6'd0;
  end

  // the read leaves a cycle after the grant and is in the registered word two cycles later
  wire [15:0] deliver_record = read_data[field_3*16 +: 16];

  enc_build_root_level u_level_1 (
    .clk                   (clk),
    .clear                 (clear),
    .total_runs            (total_runs),
    .item_limit            (item_limit),
    .request               (request[0]),
    .fetch_index           (fetch_index[6:0]),
    .grant                 (grant[0]),
    .deliver               (grant_3[0]),
    .deliver_record        (deliver_record),
    .deliver_large         (large_3),
    .lower_valid           (head_valid[2]),
    .lower_straddle_weight (head_straddle_weight[15:0]),
    .lower_has_straddle    (head_has_straddle[2]),
    .lower_straddle_used   (head_straddle_used[2]),
    .lower_bulk_weight     (head_bulk_weight[15:0]),
    .lower_bulk_count      (head_bulk_count[7:0]),
    .lower_odd             (head_odd[2]),
    .lower_vary            (head_vary[3:0]),
    .lower_stride          (head_stride[3:0]),
    .lower_anchor          (head_anchor[89:0]),
    .lower_done            (done_empty[2]),
    .lower_take            (lower_take[1]),
    .finished              (finished),
    .thresholds            (thresholds)
  );

  genvar level;
  generate
    for (level = 2; level <= 10; level = level + 1) begin : gen_level
      localparam OFFSET = 9 * (12 * (level - 2) - (level * (level - 1)) / 2 + 1);
      localparam LOWER_OFFSET = 9 * (12 * (level - 1) - ((level + 1) * level) / 2 + 1);

      enc_build_level #(
        .LEVEL (level)
      ) u_level (
        .clk                   (clk),
        .clear                 (clear),
        .total_runs            (total_runs),
        .request               (request[level-1]),
        .fetch_index           (fetch_index[(level-1)*7 +: 7]),
        .grant                 (grant[level-1]),
        .deliver               (grant_3[level-1]),
        .deliver_record        (deliver_record),
        .deliver_large         (large_3),
        .lower_valid           (head_valid[level+1]),
        .lower_straddle_weight (head_straddle_weight[(level-1)*16 +: 16]),
        .lower_has_straddle    (head_has_straddle[level+1]),
        .lower_straddle_used   (head_straddle_used[level+1]),
        .lower_bulk_weight     (head_bulk_weight[(level-1)*16 +: 16]),
        .lower_bulk_count      (head_bulk_count[(level-1)*8 +: 8]),
        .lower_odd             (head_odd[level+1]),
        .lower_vary            (head_vary[(level-1)*4 +: 4]),
        .lower_stride          (head_stride[(level-1)*4 +: 4]),
        .lower_anchor          (head_anchor[LOWER_OFFSET +: 9*(11-level)]),
        .lower_done            (done_empty[level+1]),
        .lower_take            (lower_take[level]),
        .upper_take            (lower_take[level-1]),
        .head_valid            (head_valid[level]),
        .head_straddle_weight  (head_straddle_weight[(level-2)*16 +: 16]),
        .head_has_straddle     (head_has_straddle[level]),
        .head_straddle_used    (head_straddle_used[level]),
        .head_bulk_weight      (head_bulk_weight[(level-2)*16 +: 16]),
        .head_bulk_count       (head_bulk_count[(level-2)*8 +: 8]),
        .head_odd              (head_odd[level]),
        .head_vary             (head_vary[(level-2)*4 +: 4]),
        .head_stride           (head_stride[(level-2)*4 +: 4]),
        .head_anchor           (head_anchor[OFFSET +: 9*(12-level)]),
        .done_empty            (done_empty[level])
      );
    end
  endgenerate

  enc_build_leaf_level u_level_11 (
    .clk                  (clk),
    .clear                (clear),
    .total_runs           (total_runs),
    .request              (request[10]),
    .fetch_index          (fetch_index[76:70]),
    .grant                (grant[10]),
    .deliver              (grant_3[10]),
    .deliver_record       (deliver_record),
    .deliver_large        (large_3),
    .upper_take           (lower_take[10]),
    .head_valid           (head_valid[11]),
    .head_straddle_weight (head_straddle_weight[159:144]),
    .head_has_straddle    (head_has_straddle[11]),
    .head_straddle_used   (head_straddle_used[11]),
    .head_bulk_weight     (head_bulk_weight[159:144]),
    .head_bulk_count      (head_bulk_count[79:72]),
    .head_odd             (head_odd[11]),
    .head_vary            (head_vary[39:36]),
    .head_stride          (head_stride[39:36]),
    .head_anchor          (head_anchor[494:486]),
    .done_empty           (done_empty[11])
  );

endmodule
