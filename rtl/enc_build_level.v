module enc_build_level #(
  parameter LEVEL = 2
) (
  input                         clk,
  input                         clear,
  input      [6:0]              total_runs,
  output                        request,
  output     [6:0]              fetch_index,
  input                         grant,
  input                         deliver,
  input      [15:0]             deliver_record,
  input                         deliver_large,
  // head entry of the level below
  input                         lower_valid,
  input      [15:0]             lower_straddle_weight,
  input                         lower_has_straddle,
  input                         lower_straddle_used,
  input      [15:0]             lower_bulk_weight,
  input      [7:0]              lower_bulk_count,
  input                         lower_odd,
  input      [3:0]              lower_vary,
  input      [3:0]              lower_stride,
  input      [9*(11-LEVEL)-1:0] lower_anchor,
  input                         lower_done,
  output                        lower_take,
  // head entry of this level
  input                         upper_take,
  output                        head_valid,
  output     [15:0]             head_straddle_weight,
  output                        head_has_straddle,
  output                        head_straddle_used,
  output     [15:0]             head_bulk_weight,
  output     [7:0]              head_bulk_count,
  output                        head_odd,
  output     [3:0]              head_vary,
  output     [3:0]              head_stride,
  output     [9*(12-LEVEL)-1:0] head_anchor,
  output                        done_empty
);

  localparam TAIL_WIDTH = 9 * (11 - LEVEL);
  localparam ANCHOR_WIDTH = 9 * (12 - LEVEL);
  localparam COMPONENTS = 11 - LEVEL;
  localparam [3:0] OWN_LEVEL = LEVEL;
  localparam [3:0] FIRST_LOWER = LEVEL + 1;

  wire        leaf_valid;
  wire [11:0] leaf_weight;
  wire [8:0]  leaf_size;
  wire        exhausted;
  wire        take_leaf;
  wire        take_package;

  // live state: own leaf count and the tail counts of the levels below
  reg  [8:0]              leaf_count;
  reg  [TAIL_WIDTH-1:0]   tail;
  reg                     carry_valid;
  reg  [15:0]             carry_weight;
  reg                     finished;

  // two-entry output queue, the newest entry taking its anchor from the live state
  reg                     entry_valid_0;
  reg  [15:0]             entry_straddle_weight_0;
  reg                     entry_has_straddle_0;
  reg                     entry_straddle_used_0;
  reg  [15:0]             entry_bulk_weight_0;
  reg  [7:0]              entry_bulk_count_0;
  reg                     entry_odd_0;
  reg  [3:0]              entry_vary_0;
  reg  [3:0]              entry_stride_0;
  reg                     entry_live_0;
  reg                     entry_valid_1;
  reg  [15:0]             entry_straddle_weight_1;
  reg                     entry_has_straddle_1;
  reg  [15:0]             entry_bulk_weight_1;
  reg  [7:0]              entry_bulk_count_1;
  reg                     entry_odd_1;
  reg  [3:0]              entry_vary_1;
  reg  [3:0]              entry_stride_1;
  reg  [ANCHOR_WIDTH-1:0] snapshot;

  enc_build_leaf_reader u_reader (
    .clk            (clk),
    .clear          (clear),
    .total_runs     (total_runs),
    .request        (request),
    .fetch_index    (fetch_index),
    .grant          (grant),
    .deliver        (deliver),
    .deliver_record (deliver_record),
    .deliver_large  (deliver_large),
    .consume        (take_leaf),
    .leaf_valid     (leaf_valid),
    .leaf_weight    (leaf_weight),
    .leaf_size      (leaf_size),
    .exhausted      (exhausted)
  );

  // current sub-run of the lower head: its straddle first, then its bulk
  wire        lower_on_straddle = lower_has_straddle & ~lower_straddle_used;
  wire [15:0] lower_weight = lower_on_straddle ? lower_straddle_weight : lower_bulk_weight;
  wire [8:0]  lower_size = lower_on_straddle ? 9'd1 : {1'b0, lower_bulk_count};
  wire [8:0]  lower_distance = lower_on_straddle ? {lower_bulk_count, lower_odd} : {8'd0, lower_odd};
  wire [8:0]  lower_delta = lower_distance << lower_stride;
  wire [3:0]  lower_component = lower_vary - FIRST_LOWER;

  reg  [TAIL_WIDTH-1:0] lower_vector;
  integer component;

  always @* begin
    lower_vector = lower_anchor;
    for (component = 0; component < COMPONENTS; component = component + 1)
      if (lower_component == component[3:0])
        lower_vector[component*9 +: 9] = lower_anchor[component*9 +: 9] - lower_delta;
  end

  // choose the smaller of the next leaf run and the next package run, leaves first on a tie
  wire room = ~entry_valid_1;
  wire leaf_first = ({4'd0, leaf_weight} <= lower_weight);
  assign take_leaf = room & ~exhausted & leaf_valid & (lower_valid ? leaf_first : lower_done);
  assign take_package = room & lower_valid & (exhausted | (leaf_valid & ~leaf_first));
  wire step = take_leaf | take_package;

  assign lower_take = take_package;

  // pair the items of the taken run with the carried item, both candidates ahead of the choice
  wire [15:0] run_weight = take_leaf ? {4'd0, leaf_weight} : lower_weight;
  wire [8:0]  leaf_paired = leaf_size - {8'd0, carry_valid};
  wire [8:0]  lower_paired = lower_size - {8'd0, carry_valid};
  wire [8:0]  paired_size = take_leaf ? leaf_paired : lower_paired;
  wire [7:0]  bulk_count = paired_size[8:1];
  wire        odd = paired_size[0];
  wire        push = step & (carry_valid | (bulk_count != 8'd0));
  wire [15:0] leaf_straddle = carry_weight + {4'd0, leaf_weight};
  wire [15:0] lower_straddle = carry_weight + lower_weight;
  wire [15:0] straddle_weight = take_leaf ? leaf_straddle : lower_straddle;
  wire [15:0] bulk_weight = {run_weight[14:0], 1'b0};
  wire [3:0]  vary = take_leaf ? OWN_LEVEL : lower_vary;
  wire [3:0]  stride = take_leaf ? 4'd0 : lower_stride + 4'd1;

  // consumer side of the queue
  wire head_on_straddle = entry_has_straddle_0 & ~entry_straddle_used_0;
  wire pop = upper_take & ~(head_on_straddle & (entry_bulk_count_0 != 8'd0));
  wire use_straddle = upper_take & head_on_straddle & (entry_bulk_count_0 != 8'd0);
  wire stay = entry_valid_0 & ~pop;

  assign head_valid = entry_valid_0;
  assign head_straddle_weight = entry_straddle_weight_0;
  assign head_has_straddle = entry_has_straddle_0;
  assign head_straddle_used = entry_straddle_used_0;
  assign head_bulk_weight = entry_bulk_weight_0;
  assign head_bulk_count = entry_bulk_count_0;
  assign head_odd = entry_odd_0;
  assign head_vary = entry_vary_0;
  assign head_stride = entry_stride_0;
  assign head_anchor = entry_live_0 ? {tail, leaf_count} : snapshot;
  assign done_empty = finished & ~entry_valid_0;

  always @(posedge clk) begin
    if (clear) begin
      leaf_count <= 9'd0;
      tail <= {TAIL_WIDTH{1'b0}};
      carry_valid <= 1'b0;
      finished <= 1'b0;
    end else begin
      if (take_leaf)
        leaf_count <= leaf_count + leaf_size;
      if (take_package)
        tail <= lower_vector;
      if (step)
        carry_valid <= odd;
      finished <= exhausted & lower_done;
    end
  end

  always @(posedge clk) begin
    if (step & odd)
      carry_weight <= run_weight;
  end

  // queue: pop moves the second entry up, a push lands behind what stays
  always @(posedge clk) begin
    if (clear) begin
      entry_valid_0 <= 1'b0;
      entry_valid_1 <= 1'b0;
      entry_live_0 <= 1'b0;
    end else begin
      if (pop) begin
        entry_valid_0 <= entry_valid_1 | push;
        entry_valid_1 <= 1'b0;
        entry_live_0 <= 1'b1;
      end else if (push & entry_valid_0) begin
        entry_valid_1 <= 1'b1;
        entry_live_0 <= 1'b0;
      end else if (push) begin
        entry_valid_0 <= 1'b1;
        entry_live_0 <= 1'b1;
      end else if (step) begin
        entry_live_0 <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    // the head keeps its anchor once the live state moves on
    if (stay & entry_live_0 & step)
      snapshot <= {tail, leaf_count};

    if (use_straddle)
      entry_straddle_used_0 <= 1'b1;

    if (pop & entry_valid_1) begin
      entry_straddle_weight_0 <= entry_straddle_weight_1;
      entry_has_straddle_0 <= entry_has_straddle_1;
      entry_straddle_used_0 <= 1'b0;
      entry_bulk_weight_0 <= entry_bulk_weight_1;
      entry_bulk_count_0 <= entry_bulk_count_1;
      entry_odd_0 <= entry_odd_1;
      entry_vary_0 <= entry_vary_1;
      entry_stride_0 <= entry_stride_1;
    end else if (push & ~stay) begin
      entry_straddle_weight_0 <= straddle_weight;
      entry_has_straddle_0 <= carry_valid;
      entry_straddle_used_0 <= 1'b0;
      entry_bulk_weight_0 <= bulk_weight;
      entry_bulk_count_0 <= bulk_count;
      entry_odd_0 <= odd;
      entry_vary_0 <= vary;
      entry_stride_0 <= stride;
    end

    if (push & stay) begin
      entry_straddle_weight_1 <= straddle_weight;
      entry_has_straddle_1 <= carry_valid;
      entry_bulk_weight_1 <= bulk_weight;
      entry_bulk_count_1 <= bulk_count;
      entry_odd_1 <= odd;
      entry_vary_1 <= vary;
      entry_stride_1 <= stride;
    end
  end

endmodule
