module enc_keep_errors_logic (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         beat_valid_n,
  input  [31:0] beat_keep_n,
  input         beat_last_n,
  input         clear_n,
  input  [9:0]  address_n,
  input         write_n,
  input  [31:0] data_next,
  input         resp_next,
  output [31:0] data_patched,
  output        resp_patched
);

  // the release registers drive only inverted outputs, so the taps arrive inverted
  wire        beat_valid = ~beat_valid_n;
  wire [31:0] beat_keep = ~beat_keep_n;
  wire        beat_last = ~beat_last_n;
  wire        clear = ~clear_n;
  wire [9:0]  address = ~address_n;
  wire        write = ~write_n;

  reg        keep_error_q;
  reg [31:0] keep_errors_q;

  // malformed beat
  wire keep_empty = (beat_keep == 32'd0);
  wire keep_full = &beat_keep;
  wire keep_hole = |(beat_keep[31:1] & ~beat_keep[30:0]);
  wire keep_malformed = beat_last ? keep_hole : (!keep_full && !keep_empty);
  wire keep_error = beat_valid && keep_malformed;

  // counter
  wire keep_clk;
  wire keep_enable = !rst_n || clear || keep_error || keep_error_q;

  enc_clock_gate u_keep_gate (
    .clk     (clk),
    .enable  (keep_enable),
    .scan_en (scan_en),
    .gclk    (keep_clk)
  );

  always @(posedge keep_clk) begin
    if (!rst_n)
      keep_error_q <= 1'b0;
    else
      keep_error_q <= keep_error;
  end

  always @(posedge keep_clk) begin
    if (!rst_n || clear)
      keep_errors_q <= 32'd0;
    else if (keep_error_q)
      keep_errors_q <= keep_errors_q + 32'd1;
  end

  // read mux, where the release gives DECERR and zero data at this address
  wire hit = (address == 10'h011);

  assign data_patched = data_next | ((hit && !write) ? keep_errors_q : 32'd0);
  assign resp_patched = resp_next && !hit;

endmodule
