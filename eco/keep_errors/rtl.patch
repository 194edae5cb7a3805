--- a/rtl/enc_dispatch.v
+++ b/rtl/enc_dispatch.v
@@ -24,7 +24,8 @@
   output         block_in,
   output [5:0]   bytes_in,
   output         literal_open,
-  output         dispatch_empty
+  output         dispatch_empty,
+  output         keep_error
 );
 
   // cycles from the target choice to the first word, so that the slice
@@ -436,6 +437,11 @@
     end
   end
 
+  // a beat with bytes whose keep is not all ones, or on the last beat not a run from bit 0
+  wire keep_full = &beat_keep_q;
+  wire keep_hole = |(beat_keep_q[31:1] & ~beat_keep_q[30:0]);
+  wire keep_malformed = beat_last_q ? keep_hole : (!keep_full && !beat_empty);
+
   assign s_lit_tready = tready_q;
   assign bus_valid = bus_valid_q;
   assign bus_data = bus_data_q;
@@ -450,6 +456,7 @@
   assign block_in = block_in_q;
   assign bytes_in = bytes_in_q;
   assign literal_open = open;
+  assign keep_error = beat_valid_q && keep_malformed;
   assign dispatch_empty = !beat_valid_q && (beats_q == 7'd0) && (queue_count_q == 2'd0) && !pending_q && !active_q && !word_valid_q && (bus_valid_q == 8'd0) && (deal_count_q == 5'd0);
 
 endmodule
--- a/rtl/enc_engine.v
+++ b/rtl/enc_engine.v
@@ -128,6 +128,7 @@
   wire [5:0]  bytes_in;
   wire        frame_out;
   wire [1:0]  words_out;
+  wire        keep_error;
 
   enc_regs #(
     .LANES (LANES)
@@ -154,6 +155,7 @@
     .bytes_in     (bytes_in),
     .frame_out    (frame_out),
     .words_out    (words_out),
+    .keep_error   (keep_error),
     .coder_valid  (slice_coder_valid),
     .coder        (slice_coder),
     .build        (slice_build)
@@ -196,7 +198,8 @@
     .block_in        (block_in),
     .bytes_in        (bytes_in),
     .literal_open    (literal_open),
-    .dispatch_empty  (dispatch_empty)
+    .dispatch_empty  (dispatch_empty),
+    .keep_error      (keep_error)
   );
 
   enc_merge u_merge (
--- a/rtl/enc_regs.v
+++ b/rtl/enc_regs.v
@@ -23,6 +23,7 @@
   input  [5:0]  bytes_in,
   input         frame_out,
   input  [1:0]  words_out,
+  input         keep_error,
   input  [7:0]  coder_valid,
   input  [15:0] coder,
   input  [95:0] build
@@ -48,6 +49,7 @@
   localparam [9:0] ADDRESS_FRAMES_RANS = 10'h00e;
   localparam [9:0] ADDRESS_FRAMES_SINGLE = 10'h00f;
   localparam [9:0] ADDRESS_BUILD_MAX = 10'h010;
+  localparam [9:0] ADDRESS_KEEP_ERRORS = 10'h011;
 
   reg        seen_q;
   reg        clear_q;
@@ -65,6 +67,8 @@
   reg [31:0] frames_rans_q;
   reg [31:0] frames_single_q;
   reg [11:0] build_max_q;
+  reg        keep_error_q;
+  reg [31:0] keep_errors_q;
 
   reg        report_q;
   reg [3:0]  raw_count_q;
@@ -132,6 +136,7 @@
       ADDRESS_FRAMES_RANS:    read_value = frames_rans_q;
       ADDRESS_FRAMES_SINGLE:  read_value = frames_single_q;
       ADDRESS_BUILD_MAX:      read_value = {20'd0, build_max_q};
+      ADDRESS_KEEP_ERRORS:    read_value = keep_errors_q;
       default:                read_mapped = 1'b0;
     endcase
   end
@@ -283,6 +288,31 @@
       build_max_q <= build_longest;
   end
 
+  // malformed literal beats, registered like the byte count so that both meet a clear in the same cycle
+  wire keep_clk;
+  wire keep_enable = !rst_n || clear_q || keep_error || keep_error_q;
+
+  enc_clock_gate u_keep_gate (
+    .clk     (clk),
+    .enable  (keep_enable),
+    .scan_en (scan_en),
+    .gclk    (keep_clk)
+  );
+
+  always @(posedge keep_clk) begin
+    if (!rst_n)
+      keep_error_q <= 1'b0;
+    else
+      keep_error_q <= keep_error;
+  end
+
+  always @(posedge keep_clk) begin
+    if (!rst_n || clear_q)
+      keep_errors_q <= 32'd0;
+    else if (keep_error_q)
+      keep_errors_q <= keep_errors_q + 32'd1;
+  end
+
   assign ack_toggle = seen_q;
   assign ack_resp = resp_q;
   assign ack_data = data_q;
