module enc_build_leaf_level (
  input         clk,
  input         clear,
  input  [6:0]  total_runs,
  output        request,
  output [6:0]  fetch_index,
  input         grant,
  input         deliver,
  input  [15:0] deliver_record,
  input         deliver_large,
  // head entry of this level
  input         upper_take,
  output        head_valid,
  output [15:0] head_straddle_weight,
  output        head_has_straddle,
  output        head_straddle_used,
  output [15:0] head_bulk_weight,
  output [7:0]  head_bulk_count,
  output        head_odd,
  output [3:0]  head_vary,
  output [3:0]  head_stride,
  output [8:0]  head_anchor,
  output        done_empty
);

  wire        leaf_valid;
  wire [11:0] leaf_weight;
  wire [8:0]  leaf_size;
  wire        exhausted;
  wire        step;

  reg  [8:0]  leaf_count;
  reg         carry_valid;
  reg  [11:0] carry_weight;

  reg         entry_valid_0;
  reg  [15:0] entry_straddle_weight_0;
  reg         entry_has_straddle_0;
  reg         entry_straddle_used_0;
  reg  [15:0] entry_bulk_weight_0;
  reg  [7:0]  entry_bulk_count_0;
  reg         entry_odd_0;
  reg         entry_live_0;
  reg         entry_valid_1;
  reg  [15:0] entry_straddle_weight_1;
  reg         entry_has_straddle_1;
  reg  [15:0] entry_bulk_weight_1;
  reg  [7:0]  entry_bulk_count_1;
  reg         entry_odd_1;
  reg  [8:0]  snapshot;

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
    .consume        (step),
    .leaf_valid     (leaf_valid),
    .leaf_weight    (leaf_weight),
    .leaf_size      (leaf_size),
    .exhausted      (exhausted)
  );

  // the deepest level holds leaves only
  assign step = ~entry_valid_1 & ~exhausted & leaf_valid;

  wire [8:0]  paired_size = leaf_size - {8'd0, carry_valid};
  wire [7:0]  bulk_count = paired_size[8:1];
  wire        odd = paired_size[0];
  wire        push = step & (carry_valid | (bulk_count != 8'd0));
  wire [15:0] straddle_weight = {4'd0, carry_weight} + {4'd0, leaf_weight};
  wire [15:0] bulk_weight = {3'd0, leaf_weight, 1'b0};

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
  assign head_vary = 4'd11;
  assign head_stride = 4'd0;
  assign head_anchor = entry_live_0 ? leaf_count : snapshot;
  assign done_empty = exhausted & ~entry_valid_0;

  always @(posedge clk) begin
    if (clear) begin
      leaf_count <= 9'd0;
      carry_valid <= 1'b0;
    end else if (step) begin
      leaf_count <= leaf_count + leaf_size;
      carry_valid <= odd;
    end
  end

  always @(posedge clk) begin
    if (step & odd)
      carry_weight <= leaf_weight;
  end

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
    if (stay & entry_live_0 & step)
      snapshot <= leaf_count;

    if (use_straddle)
      entry_straddle_used_0 <= 1'b1;

    if (pop & entry_valid_1) begin
      entry_straddle_weight_0 <= entry_straddle_weight_1;
      entry_has_straddle_0 <= entry_has_straddle_1;
      entry_straddle_used_0 <= 1'b0;
      entry_bulk_weight_0 <= entry_bulk_weight_1;
      entry_bulk_count_0 <= entry_bulk_count_1;
      entry_odd_0 <= entry_odd_1;
    end else if (push & ~stay) begin
      entry_straddle_weight_0 <= straddle_weight;
      entry_has_straddle_0 <= carry_valid;
      entry_straddle_used_0 <= 1'b0;
      entry_bulk_weight_0 <= bulk_weight;
      entry_bulk_count_0 <= bulk_count;
      entry_odd_0 <= odd;
    end

    if (push & stay) begin
      entry_straddle_weight_1 <= straddle_weight;
      entry_has_straddle_1 <= carry_valid;
      entry_bulk_weight_1 <= bulk_weight;
      entry_bulk_count_1 <= bulk_count;
      entry_odd_1 <= odd;
    end
  end

endmodule
