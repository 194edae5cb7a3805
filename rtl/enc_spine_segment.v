module enc_spine_segment (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          slice_rst_n,
  input  [3:0]   bus_valid,
  input  [127:0] bus_data,
  input  [4:0]   bus_bytes,
  input          bus_last,
  input  [1:0]   bus_mode,
  input  [15:0]  bus_seq,
  input  [3:0]   credit,
  output [3:0]   slice_reset_n,
  output [3:0]   in_valid,
  output [127:0] in_data,
  output [4:0]   in_bytes,
  output         in_last,
  output [1:0]   in_mode,
  output [15:0]  in_seq,
  output [3:0]   out_credit,
  input  [3:0]   out_valid,
  input  [511:0] out_data,
  input  [3:0]   in_credit,
  input  [3:0]   sts_idle,
  input  [3:0]   sts_coder_valid,
  input  [7:0]   sts_coder,
  input  [47:0]  sts_build,
  output         collect_valid,
  output [127:0] collect_data,
  output [3:0]   idle,
  output [3:0]   slot_credit,
  output [3:0]   word_valid,
  output [3:0]   coder_valid,
  output [7:0]   coder,
  output [47:0]  build
);

  reg [3:0]   reset_q;
  reg [3:0]   in_valid_q;
  reg [127:0] in_data_q;
  reg [4:0]   in_bytes_q;
  reg         in_last_q;
  reg [1:0]   in_mode_q;
  reg [15:0]  in_seq_q;
  reg [3:0]   out_credit_q;

  // slice reset, one flop per slice
  always @(posedge clk) begin
    reset_q <= {4{slice_rst_n}};
  end

  // broadcast words
  always @(posedge clk) begin
    if (!rst_n)
      in_valid_q <= 4'd0;
    else
      in_valid_q <= bus_valid;
  end

  always @(posedge clk) begin
    if (bus_valid != 4'd0) begin
      in_data_q <= bus_data;
      in_bytes_q <= bus_bytes;
      in_last_q <= bus_last;
      in_mode_q <= bus_mode;
      in_seq_q <= bus_seq;
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      out_credit_q <= 4'd0;
    else
      out_credit_q <= credit;
  end

  // merge bus, each slice and segment masked by its own valid because the
  // data registers hold their last word
  reg         collect_valid_q;
  reg [127:0] collect_data_q;
  reg [127:0] masked;
  integer     slice;
  wire        collect_clk;
  wire        report_clk;

  always @(*) begin
    masked = 128'd0;
    for (slice = 0; slice < 4; slice = slice + 1) begin
      if (out_valid[slice])
        masked = masked | out_data[128*slice +: 128];
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      collect_valid_q <= 1'b0;
    else
      collect_valid_q <= |out_valid;
  end

  // explicit gates, because these enables come straight from the slices
  enc_clock_gate u_collect_gate (
    .clk     (clk),
    .enable  (out_valid != 4'd0),
    .scan_en (scan_en),
    .gclk    (collect_clk)
  );

  always @(posedge collect_clk) begin
    collect_data_q <= masked;
  end

  // status
  reg [3:0]  idle_q;
  reg [3:0]  slot_credit_q;
  reg [3:0]  word_valid_q;
  reg [3:0]  coder_valid_q;
  reg [7:0]  coder_q;
  reg [47:0] build_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      idle_q <= 4'd0;
      slot_credit_q <= 4'd0;
      word_valid_q <= 4'd0;
      coder_valid_q <= 4'd0;
    end else begin
      idle_q <= sts_idle;
      slot_credit_q <= in_credit;
      word_valid_q <= out_valid;
      coder_valid_q <= sts_coder_valid;
    end
  end

  enc_clock_gate u_report_gate (
    .clk     (clk),
    .enable  (sts_coder_valid != 4'd0),
    .scan_en (scan_en),
    .gclk    (report_clk)
  );

  genvar report;
  generate
    for (report = 0; report < 4; report = report + 1) begin : gen_report
      always @(posedge report_clk) begin
        if (sts_coder_valid[report]) begin
          coder_q[2*report +: 2] <= sts_coder[2*report +: 2];
          build_q[12*report +: 12] <= sts_build[12*report +: 12];
        end
      end
    end
  endgenerate

  assign slice_reset_n = reset_q;
  assign in_valid = in_valid_q;
  assign in_data = in_data_q;
  assign in_bytes = in_bytes_q;
  assign in_last = in_last_q;
  assign in_mode = in_mode_q;
  assign in_seq = in_seq_q;
  assign out_credit = out_credit_q;
  assign collect_valid = collect_valid_q;
  assign collect_data = collect_valid_q ? collect_data_q : 128'd0;
  assign idle = idle_q;
  assign slot_credit = slot_credit_q;
  assign word_valid = word_valid_q;
  assign coder_valid = coder_valid_q;
  assign coder = coder_q;
  assign build = build_q;

endmodule
