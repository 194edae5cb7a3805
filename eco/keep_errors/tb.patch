--- a/tb/enc_engine_tb.sv
+++ b/tb/enc_engine_tb.sv
@@ -432,6 +432,7 @@
   localparam logic [11:0] ADDRESS_WORDS_OUT = 12'h02c;
   localparam logic [11:0] ADDRESS_FRAMES_RAW = 12'h030;
   localparam logic [11:0] ADDRESS_BUILD_MAX = 12'h040;
+  localparam logic [11:0] ADDRESS_KEEP_ERRORS = 12'h044;
 
   localparam logic [31:0] ID_VALUE = 32'h454e4301;
   localparam logic [31:0] CONFIG_VALUE = 32'h00000028;
@@ -713,6 +714,7 @@
     bit first;
     bit block_end;
     int bytes;
+    bit malformed;
   } beat_t;
 
   beat_t beat_queue [$];
@@ -737,6 +739,7 @@
 
   longint literal_log_stamp [$];
   int literal_log_bytes [$];
+  bit literal_log_malformed [$];
   longint encoded_log_stamp [$];
   int encoded_log_words [$];
 
@@ -745,6 +748,7 @@
   longint model_frames = 0;
   longint model_words = 0;
   longint model_coder [4] = '{0, 0, 0, 0};
+  longint model_keep_errors = 0;
   bit model_built = 1'b0;
 
   // CTRL writes: a block started before the address handshake uses the
@@ -787,6 +791,7 @@
     model_words = 0;
     for (int coder = 0; coder < 4; coder++)
       model_coder[coder] = 0;
+    model_keep_errors = 0;
     model_built = 1'b0;
   endfunction
 
@@ -822,13 +827,11 @@
   int gap_percent = 0;
   int gap_limit = 0;
   int gap_left = 0;
+  int pause_next = 0;
   longint last_literal_take = -2;
 
-  function automatic void enqueue_block(int c, bit continue_packet = 1'b0, bit zero_keep_end = 1'b0);
-    beat_t beat;
+  function automatic int open_block(int c);
     int id;
-    int count;
-    int base;
     id = sent_count;
     if (id >= MAX_SENT)
       $fatal(1, "too many blocks for the bench arrays");
@@ -841,6 +844,15 @@
     sent_coder[id] = -1;
     sent_slice[id] = -1;
     sent_possible[id] = '0;
+    return id;
+  endfunction
+
+  function automatic void enqueue_block(int c, bit continue_packet = 1'b0, bit zero_keep_end = 1'b0);
+    beat_t beat;
+    int id;
+    int count;
+    int base;
+    id = open_block(c);
     base = case_byte_offset[c];
     for (int start = 0; start < case_length[c]; start += 32) begin
       count = case_length[c] - start < 32 ? case_length[c] - start : 32;
@@ -851,6 +863,7 @@
       beat.block = id;
       beat.first = start == 0;
       beat.bytes = count;
+      beat.malformed = 1'b0;
       beat.block_end = start + 32 >= case_length[c] && !(zero_keep_end && case_length[c] < 4096);
       beat.last = beat.block_end && !continue_packet;
       beat_queue.push_back(beat);
@@ -877,13 +890,107 @@
     beat.last = 1'b1;
     beat.block = -1;
     beat.block_end = 1'b0;
+    beat.malformed = 1'b0;
     beat_queue.push_back(beat);
   endfunction
 
+  // beat groups of the keep set, each of whole blocks
+
+  localparam int MAX_BEATS = 4096;
+
+  logic [295:0] beat_lines [0:MAX_BEATS-1];
+  int group_first [$];
+  int group_end [$];
+  int next_keep_case = 0;
+
+  task automatic load_beats(string name);
+    int start;
+    for (int i = 0; i < MAX_BEATS; i++)
+      beat_lines[i] = '1;
+    $readmemh({"tests/cases/", name, ".beats.hex"}, beat_lines);
+    start = 0;
+    for (int i = 0; i < MAX_BEATS && beat_lines[i][295:288] !== 8'hff; i++)
+      if (beat_lines[i][289]) begin
+        group_first.push_back(start);
+        group_end.push_back(i + 1);
+        start = i + 1;
+      end
+    if (group_first.size() == 0)
+      abort($sformatf("no beat groups in tests/cases/%s.beats.hex", name));
+    $display("%s: %0d beats in %0d groups loaded", name, start, group_first.size());
+  endtask
+
+  // the last beat of a packet keeps a run of ones from bit 0, every other beat all 32 bytes
+  function automatic bit keep_malformed(logic [31:0] keep, logic last);
+    if (keep == 0)
+      return 1'b0;
+    if (last)
+      return {1'b0, keep} != (33'h1 << $countones(keep)) - 1;
+    return keep != 32'hffffffff;
+  endfunction
+
+  // the bench forms the blocks from the beats itself and holds each against the set
+  function automatic void enqueue_group(int group);
+    beat_t beat;
+    logic [7:0] words [$];
+    int id;
+    int length;
+    int beats;
+    int c;
+    id = -1;
+    length = 0;
+    beats = 0;
+    for (int i = group_first[group]; i < group_end[group]; i++) begin
+      beat.data = beat_lines[i][255:0];
+      beat.keep = beat_lines[i][287:256];
+      beat.last = beat_lines[i][288];
+      beat.bytes = $countones(beat.keep);
+      beat.malformed = keep_malformed(beat.keep, beat.last);
+      beat.first = 1'b0;
+      beat.block_end = 1'b0;
+      if (beat.keep != 0) begin
+        if (id < 0) begin
+          id = open_block(next_keep_case);
+          beat.first = 1'b1;
+          pending_first_beats++;
+        end
+        for (int b = 0; b < 16; b++)
+          words.push_back(beat.data[8 * b +: 8]);
+        if (beat.keep[31:16] != 0)
+          for (int b = 16; b < 32; b++)
+            words.push_back(beat.data[8 * b +: 8]);
+        length += beat.bytes;
+        beats++;
+      end
+      beat.block = id;
+      if (id >= 0 && (beat.last || beats == 128)) begin
+        beat.block_end = 1'b1;
+        c = next_keep_case++;
+        if (c >= case_count || case_set[c] != "keep" || case_length[c] != length)
+          fail($sformatf("beat group %0d: block of %0d bytes, where the set has no such block", group, length));
+        else
+          for (int b = 0; b < length; b++)
+            if (case_bytes[case_byte_offset[c] + b] !== words[b]) begin
+              fail($sformatf("beat group %0d: byte %0d of keep block %0d differs from the set", group, b, case_number[c]));
+              break;
+            end
+        id = -1;
+        length = 0;
+        beats = 0;
+        words.delete();
+      end
+      beat_queue.push_back(beat);
+    end
+    if (id >= 0)
+      fail($sformatf("beat group %0d ends inside a block", group));
+  endfunction
+
   function automatic void accept_beat(beat_t beat, longint stamp);
     model_bytes += beat.bytes;
+    model_keep_errors += beat.malformed;
     literal_log_stamp.push_back(stamp);
     literal_log_bytes.push_back(beat.bytes);
+    literal_log_malformed.push_back(beat.malformed);
     last_progress = stamp;
     if (beat.first) begin
       pending_first_beats--;
@@ -914,6 +1021,9 @@
         fail("s_lit beats taken in two consecutive cycles");
       last_literal_take = stamp;
       gap_left = gap_percent != 0 && random_below(100) < gap_percent ? 1 + random_below(gap_limit) : 0;
+      if (pause_next != 0)
+        gap_left = pause_next;
+      pause_next = 0;
     end
 
     if (stamp >= core_fall + 4 && stamp <= core_rise + 4 && s_lit_tready !== 1'b0)
@@ -1250,7 +1360,7 @@
   function automatic bit in_map(logic [11:0] address);
     logic [11:0] offset;
     offset = {address[11:2], 2'b00};
-    return offset <= 12'h010 || (offset >= 12'h020 && offset <= 12'h040);
+    return offset <= 12'h010 || (offset >= 12'h020 && offset <= 12'h044);
   endfunction
 
   function automatic int post(bit write, logic [11:0] address, logic [31:0] data = 32'd0, logic [3:0] strobe = 4'hf,
@@ -1776,6 +1886,7 @@
     read_register(ADDRESS_BUILD_MAX, value);
     if (value[31:12] != 0 || (model_built && value == 0) || (model_frames == 0 && value != 0))
       fail($sformatf("%s: BUILD_MAX reads %0d", what, value));
+    expect_register(ADDRESS_KEEP_ERRORS, model_keep_errors, {what, ", KEEP_ERRORS"});
   endtask
 
   function automatic bit mode_ready(int c);
@@ -2284,10 +2395,11 @@
     longint lower [8];
     longint upper [8];
     logic [11:0] holes [12];
-    logic [11:0] read_only [12];
+    logic [11:0] read_only [13];
     logic [11:0] counters [8];
-    holes = '{12'h014, 12'h018, 12'h01c, 12'h044, 12'h048, 12'h080, 12'h100, 12'h400, 12'h7fc, 12'h800, 12'h808, 12'hffc};
-    read_only = '{12'h000, 12'h004, 12'h00c, 12'h020, 12'h024, 12'h028, 12'h02c, 12'h030, 12'h034, 12'h038, 12'h03c, 12'h040};
+    holes = '{12'h014, 12'h018, 12'h01c, 12'h048, 12'h04c, 12'h080, 12'h100, 12'h400, 12'h7fc, 12'h800, 12'h808, 12'hffc};
+    read_only = '{12'h000, 12'h004, 12'h00c, 12'h020, 12'h024, 12'h028, 12'h02c, 12'h030, 12'h034, 12'h038, 12'h03c, 12'h040,
+                  12'h044};
     counters = '{12'h020, 12'h024, 12'h028, 12'h02c, 12'h030, 12'h034, 12'h038, 12'h03c};
 
     // reset values
@@ -2449,6 +2561,7 @@
     end
     if (upper[2] == lower[2])
       fail("the clear while counting did not overlap the literal stream");
+    expect_register(ADDRESS_KEEP_ERRORS, 0, "after a clear while counting");
 
     // exact counts after a clear at rest
     write_register(ADDRESS_COUNT_CLEAR, 32'h1);
@@ -2460,6 +2573,134 @@
     finish_traffic("after a clear at rest");
   endtask
 
+  // malformed beats taken from the log entry first on, by the time a read was
+  // accepted (less the counters' slack) and by the time it was answered
+  task automatic read_keep_errors(string what, int first, longint present, output logic [31:0] value);
+    int id;
+    longint lower;
+    longint upper;
+    id = post(1'b0, ADDRESS_KEEP_ERRORS, 0, 4'hf, present);
+    wait_request(id);
+    if (request_response[id] !== OKAY)
+      fail($sformatf("%s: KEEP_ERRORS read answered with %0d", what, request_response[id]));
+    value = request_data[id];
+    lower = 0;
+    upper = 0;
+    for (int k = first; k < literal_log_stamp.size(); k++) begin
+      if (literal_log_stamp[k] <= request_accept_stamp[id] - COUNT_SLACK)
+        lower += literal_log_malformed[k];
+      if (literal_log_stamp[k] <= request_response_stamp[id])
+        upper += literal_log_malformed[k];
+    end
+    $display("%s: KEEP_ERRORS reads %0d at cycle %0d, %0d to %0d malformed beats taken", what, value,
+             request_accept_stamp[id], lower, upper);
+    if (value < lower || value > upper)
+      fail($sformatf("%s: KEEP_ERRORS reads %0d, expected %0d to %0d", what, value, lower, upper));
+  endtask
+
+  task automatic run_keep_errors();
+    int first;
+    int id;
+    int boundary;
+    int malformed;
+    int resets_before;
+    longint kept_bytes;
+    longint kept_errors;
+    longint offset;
+    longint offsets [$];
+    logic [31:0] bytes;
+    logic [31:0] errors;
+    if (group_first.size() != 7)
+      abort("keep_errors needs seven beat groups in tests/cases/keep.beats.hex");
+    next_keep_case = count_cases_from("keep");
+
+    // every kind of malformed beat, read while the count moves
+    first = literal_log_stamp.size();
+    enqueue_group(0);
+    malformed = model_keep_errors;
+    foreach (beat_queue[i])
+      malformed += beat_queue[i].malformed;
+    for (int part = 1; part < 4; part++) begin
+      while (model_keep_errors < malformed * part / 4)
+        @(posedge clk);
+      read_keep_errors("in mid-traffic", first, 0, errors);
+      if (errors == 0 || errors == malformed)
+        fail($sformatf("KEEP_ERRORS reads %0d with beats still to come", errors));
+    end
+    finish_traffic("malformed beats");
+
+    // COUNT_CLEAR in the middle of a group of malformed beats. BYTES_IN shows
+    // which beats the clear dropped, and KEEP_ERRORS must have dropped the same.
+    // The beats of a group keep the phase of their first take, so a pause of
+    // two cycles is put in where needed to take them on even cycles for every
+    // other clear and on odd cycles for the rest.
+    for (int k = 0; k < 4; k++) begin
+      write_register(ADDRESS_COUNT_CLEAR, 32'h1);
+      clear_model();
+      first = literal_log_stamp.size();
+      enqueue_group(1 + k);
+      while (literal_log_stamp.size() < first + 36)
+        @(posedge clk);
+      if (last_literal_take % 2 != k % 2)
+        pause_next = 2;
+      while (literal_log_stamp.size() < first + 40)
+        @(posedge clk);
+      id = post(1'b1, ADDRESS_COUNT_CLEAR, 32'h1);
+      wait_request(id);
+      wait_drained();
+      wait_idle("clear against a count");
+      read_register(ADDRESS_BYTES_IN, bytes);
+      read_register(ADDRESS_KEEP_ERRORS, errors);
+      kept_bytes = 0;
+      kept_errors = 0;
+      boundary = -1;
+      for (int i = literal_log_stamp.size(); i >= first; i--) begin
+        if (i < literal_log_stamp.size()) begin
+          kept_bytes += literal_log_bytes[i];
+          kept_errors += literal_log_malformed[i];
+        end
+        if (kept_bytes == bytes) begin
+          boundary = i;
+          break;
+        end
+      end
+      if (boundary <= first || boundary >= literal_log_stamp.size()) begin
+        fail($sformatf("BYTES_IN reads %0d after a clear in mid-group, which no beat boundary inside the group gives", bytes));
+        continue;
+      end
+      offset = request_accept_stamp[id] - literal_log_stamp[boundary - 1];
+      $display("clear %0d: accepted %0d cycles after the last beat that it dropped, %0d cycles before the next; BYTES_IN %0d, KEEP_ERRORS %0d",
+               k, offset, literal_log_stamp[boundary] - request_accept_stamp[id], bytes, errors);
+      if (errors != kept_errors)
+        fail($sformatf("clear %0d: KEEP_ERRORS reads %0d, but BYTES_IN keeps %0d malformed beats", k, errors, kept_errors));
+      if (literal_log_stamp[boundary] - literal_log_stamp[boundary - 1] == 2 && !(offset inside {offsets}))
+        offsets.push_back(offset);
+    end
+
+    // Where the beats around the clear are two cycles apart, two offsets
+    // between the clear and the last beat dropped mean that one clear landed
+    // in the cycle of that beat's count.
+    if (offsets.size() < 2)
+      fail($sformatf("the clears met the beats at %0d offsets only, so none is known to share a cycle with a count", offsets.size()));
+    write_register(ADDRESS_COUNT_CLEAR, 32'h1);
+    clear_model();
+
+    // core reset while malformed beats are counted, a read in the first cycle
+    // after it ends, and a malformed beat offered as the pin rises
+    enqueue_group(5);
+    while (model_keep_errors < 60)
+      @(posedge clk);
+    resets_before = core_reset_count;
+    schedule_core_reset(cycle + 2, 12);
+    while (core_reset_count == resets_before)
+      @(posedge clk);
+    first = literal_log_stamp.size();
+    enqueue_group(6);
+    $display("core reset from cycle %0d to %0d", core_fall, core_fall + 12);
+    read_keep_errors("first cycle after the core reset", first, core_fall + 12 + 4, errors);
+    finish_traffic("keep_errors");
+  endtask
+
   // main sequence
 
   initial begin : main
@@ -2495,6 +2736,11 @@
         load_set("merge");
         load_set("reader");
       end
+      "keep_errors": begin
+        cycle_limit = 150000;
+        load_set("keep");
+        load_beats("keep");
+      end
       "backpressure", "mask_mode", "reset_core", "reset_axil", "registers": begin
         cycle_limit = 150000;
         load_set("mixed");
@@ -2520,6 +2766,7 @@
       "reset_core": run_reset_core();
       "reset_axil": run_reset_axil();
       "registers": run_registers();
+      "keep_errors": run_keep_errors();
       default: ;
     endcase
     check_memories();
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -4,7 +4,10 @@
 ``enc_engine_tb.sv`` drives ``enc_engine`` through its two streams and its
 AXI4-Lite port and checks it against the specification alone. Blocks come from
 the model's sets in ``tests/cases/``, of which ``gen_reader_cases.py`` writes
-the reader set. Every frame that leaves the engine is
+the reader set. The keep set also gives the beats themselves
+(``keep.beats.hex``), and the bench forms their blocks by the rules of
+"Malformed beats" in the interface page and holds each against the set before
+it is sent. Every frame that leaves the engine is
 decoded by the bench's own decoder and must give back the block that was sent.
 It must also equal the model's frame word for word once the bench has filled in
 the sequence number and the slice index, which it derives from the dispatch
@@ -19,7 +22,8 @@
 every AXI4-Lite response is OKAY, DECERR outside the map, or SLVERR only for a
 request cut by the core reset. Outputs must be low while a reset is applied,
 and a held response must not change until it is taken. Runs that end at rest
-compare every counter with the bench's own count.
+compare every counter with the bench's own count, ``KEEP_ERRORS`` included,
+which stays at zero in every run but ``keep_errors``.
 
 SRAM enables
 ------------
@@ -125,4 +129,27 @@
                     of a run of equal packages while some codes are 9 bits or longer. In
                     each reader block a leaf reader of package-merge level 6 to 11 is
                     granted a run in the cycle that an earlier run arrives.
+``keep_errors``     The keep set. Malformed beats of every kind (a hole or a short
+                    ``tkeep`` before the last beat, a last beat with a hole or away from
+                    bit 0, an empty low half), beats without a byte with and without
+                    ``tlast``, blocks that end at their 128th beat, then legal blocks.
+                    ``KEEP_ERRORS`` is read three times while it counts. Four
+                    ``COUNT_CLEAR`` writes land inside groups of malformed beats.
+                    ``BYTES_IN`` shows which beats each clear dropped, and
+                    ``KEEP_ERRORS`` must have dropped the same ones. The clears must meet
+                    the beats at two offsets, so that one of them shares a cycle with a
+                    count. The core reset is applied while malformed beats are counted,
+                    ``KEEP_ERRORS`` is read from the first cycle after it ends, and a
+                    malformed beat offered as the pin rises becomes block 0.
 ==================  =========================================================================
+
+Counter wrap
+------------
+
+No run can count ``KEEP_ERRORS`` to its wrap, and a run may not reach inside
+the design, so the wrap has a bench of its own, ``eco/keep_errors/wrap_tb.sv``.
+It loads 0xfffffffd into ``u_regs.keep_errors_q`` through the hierarchy,
+sends one malformed beat at a time and reads 0xfffffffe, 0xffffffff, 0 and 1
+through AXI4-Lite. ``COUNT_CLEAR`` must then return the counter to zero.
+``make eco-wrap`` builds it with Verilator on the patched sources and runs it.
+It passes when its last line is ``BENCH PASS``.
--- a/tb/unit/enc_axil_unit_tb.sv
+++ b/tb/unit/enc_axil_unit_tb.sv
@@ -486,7 +486,8 @@
       expect_read(12'h014, 32'h00000000, DECERR);
       expect_read(12'h018, 32'h00000000, DECERR);
       expect_read(12'h01c, 32'h00000000, DECERR);
-      expect_read(12'h044, 32'h00000000, DECERR);
+      expect_read(12'h044, 32'h00000000, OKAY);
+      expect_read(12'h048, 32'h00000000, DECERR);
       expect_read(12'h800, 32'h00000000, DECERR);
       expect_read(12'hffc, 32'h00000000, DECERR);
       slice_idle = 8'h00;
