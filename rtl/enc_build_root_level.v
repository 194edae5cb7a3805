module enc_build_root_level (
  input         clk,
  input         clear,
  input  [6:0]  total_runs,
  input  [8:0]  item_limit,
  output        request,
  output [6:0]  fetch_index,
  input         grant,
  input         deliver,
  input  [15:0] deliver_record,
  input         deliver_large,
  // head entry of level 2
  input         lower_valid,
  input  [15:0] lower_straddle_weight,
  input         lower_has_straddle,
  input         lower_straddle_used,
  input  [15:0] lower_bulk_weight,
  input  [7:0]  lower_bulk_count,
  input         lower_odd,
  input  [3:0]  lower_vary,
  input  [3:0]  lower_stride,
  input  [89:0] lower_anchor,
  input         lower_done,
  output        lower_take,
  output reg    finished,
  output [98:0] thresholds
);

  wire        leaf_valid;
  wire [11:0] leaf_weight;
  wire [8:0]  leaf_size;
  wire        exhausted;
  wire        take_leaf;
  wire        take_package;

  reg  [8:0]  leaf_count;
  reg  [89:0] tail;
  reg  [8:0]  needed;
  reg         finishing;
  reg  [7:0]  left_over;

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

  wire        lower_on_straddle = lower_has_straddle & ~lower_straddle_used;
  wire [15:0] lower_weight = lower_on_straddle ? lower_straddle_weight : lower_bulk_weight;
  wire [8:0]  lower_size = lower_on_straddle ? 9'd1 : {1'b0, lower_bulk_count};

  wire idle = finished | finishing;
  wire leaf_first = ({4'd0, leaf_weight} <= lower_weight);
  assign take_leaf = ~idle & ~exhausted & leaf_valid & (lower_valid ? leaf_first : lower_done);
  assign take_package = ~idle & lower_valid & (exhausted | (leaf_valid & ~leaf_first));

  // the run that reaches 2n - 2 items is taken in part, its tail a cycle later
  wire [8:0] run_size = take_leaf ? leaf_size : lower_size;
  wire       last_run = (run_size >= needed);
  wire       partial = take_package & last_run;

  assign lower_take = take_package & ~last_run;

  // tail counts of the last package element taken
  wire [8:0] lower_distance = finishing ? {left_over, lower_odd}
                            : (lower_on_straddle ? {lower_bulk_count, lower_odd} : {8'd0, lower_odd});
  wire [8:0] lower_delta = lower_distance << lower_stride;
  wire [3:0] lower_component = lower_vary - 4'd2;

  reg  [89:0] lower_vector;
  integer component;

  always @* begin
    lower_vector = lower_anchor;
    for (component = 0; component < 10; component = component + 1)
      if (lower_component == component[3:0])
        lower_vector[component*9 +: 9] = lower_anchor[component*9 +: 9] - lower_delta;
  end

  assign thresholds = {tail, leaf_count};

  always @(posedge clk) begin
    if (clear) begin
      leaf_count <= 9'd0;
      tail <= 90'd0;
      needed <= item_limit;
      finishing <= 1'b0;
      finished <= 1'b0;
    end else begin
      if (take_leaf & last_run)
        leaf_count <= leaf_count + needed;
      else if (take_leaf)
        leaf_count <= leaf_count + leaf_size;
      if ((take_package & ~last_run) | finishing)
        tail <= lower_vector;
      if ((take_leaf | take_package) & ~last_run)
        needed <= needed - run_size;
      finishing <= partial;
      if (take_leaf & last_run)
        finished <= 1'b1;
      if (finishing)
        finished <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (partial)
      left_over <= lower_on_straddle ? lower_bulk_count : lower_bulk_count - needed[7:0];
  end

endmodule
