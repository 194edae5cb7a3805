module enc_build_leaf_reader (
  input             clk,
  input             clear,
  input      [6:0]  total_runs,
  output            request,
  output     [6:0]  fetch_index,
  input             grant,
  input             deliver,
  input      [15:0] deliver_record,
  input             deliver_large,
  input             consume,
  output            leaf_valid,
  output     [11:0] leaf_weight,
  output     [8:0]  leaf_size,
  output            exhausted
);

  reg        slot_valid_0;
  reg [15:0] slot_record_0;
  reg        slot_large_0;
  reg        slot_valid_1;
  reg [15:0] slot_record_1;
  reg        slot_large_1;
  reg  [1:0] in_flight;
  reg  [6:0] fetch_count;

  wire shifted_valid_0 = consume ? slot_valid_1 : slot_valid_0;

  // a run is asked for while the slots, counting runs on their way, have room
  wire [1:0] reserved = {1'b0, slot_valid_0} + {1'b0, slot_valid_1} + in_flight;

  assign request = (reserved < 2'd2) & (fetch_count != total_runs);
  assign fetch_index = fetch_count;
  assign leaf_valid = slot_valid_0;
  assign leaf_weight = slot_large_0 ? slot_record_0[11:0] : {4'd0, slot_record_0[7:0]};
  assign leaf_size = slot_large_0 ? 9'd1 : {1'b0, slot_record_0[15:8]} + 9'd1;
  assign exhausted = ~slot_valid_0 & (in_flight == 2'd0) & (fetch_count == total_runs);

  always @(posedge clk) begin
    if (clear) begin
      slot_valid_0 <= 1'b0;
      slot_valid_1 <= 1'b0;
      in_flight <= 2'd0;
      fetch_count <= 7'd0;
    end else begin
      if (grant)
        fetch_count <= fetch_count + 7'd1;
      if (grant & ~deliver)
        in_flight <= in_flight + 2'd1;
      else if (deliver & ~grant)
        in_flight <= in_flight - 2'd1;

      // the delivered run goes behind whatever is left after a consume
      if (deliver & ~shifted_valid_0) begin
        slot_valid_0 <= 1'b1;
        slot_valid_1 <= 1'b0;
      end else begin
        slot_valid_0 <= shifted_valid_0;
        slot_valid_1 <= deliver | (slot_valid_1 & ~consume);
      end
    end
  end

  always @(posedge clk) begin
    if (deliver & ~shifted_valid_0) begin
      slot_record_0 <= deliver_record;
      slot_large_0 <= deliver_large;
    end else if (consume) begin
      slot_record_0 <= slot_record_1;
      slot_large_0 <= slot_large_1;
    end

    if (deliver & shifted_valid_0) begin
      slot_record_1 <= deliver_record;
      slot_large_1 <= deliver_large;
    end
  end

endmodule
