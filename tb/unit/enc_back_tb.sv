`timescale 1ns / 1ps

module enc_back_tb;

  parameter int LANES = 2;

  localparam int MAX_BYTES = 1 << 18;
  localparam int MAX_BLOCKS = 128;
  localparam int MAX_WORDS = 1 << 15;

  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;

  logic                    enc_start = 1'b0;
  logic                    enc_in_slot = 1'b0;
  logic                    enc_out_slot = 1'b0;
  logic [12:0]             enc_len = '0;
  logic [1:0]              enc_coder = '0;
  wire                     enc_busy;
  wire                     enc_done;
  logic                    copy_start = 1'b0;
  logic                    copy_slot = 1'b0;
  logic [1:0]              copy_coder = '0;
  wire                     copy_done;
  logic                    frame_start = 1'b0;
  logic [15:0]             frame_seq = '0;
  logic [12:0]             frame_len = '0;
  logic [1:0]              frame_coder = '0;
  logic [7:0]              frame_symbol = '0;
  logic                    frame_in_slot = 1'b0;
  logic                    frame_out_slot = 1'b0;
  logic                    frame_table_slot = 1'b0;
  wire                     frame_table_sent;
  wire                     frame_done;
  wire                     frame_busy;
  logic                    table_we = 1'b0;
  logic [7:0]              table_addr = '0;
  logic [63:0]             table_wdata = '0;
  wire  [LANES-1:0]        enc_req;
  wire  [LANES-1:0]        enc_slot;
  wire  [LANES*9-1:0]      enc_addr;
  logic [LANES-1:0]        enc_gnt;
  logic [LANES-1:0]        enc_rvalid;
  logic [LANES*64-1:0]     enc_rdata;
  wire                     drn_req;
  wire                     drn_slot;
  wire  [7:0]              drn_addr;
  logic                    drn_gnt;
  logic                    drn_rvalid;
  logic [127:0]            drn_rdata;
  wire                     out_valid;
  wire  [127:0]            out_data;
  wire                     out_last;
  logic                    out_credit = 1'b0;

  // vectors
  logic [7:0]   block_bytes [0:MAX_BYTES-1];
  logic [31:0]  block_index [0:MAX_BLOCKS];
  logic [63:0]  table_words [0:MAX_BLOCKS*256-1];
  logic [127:0] frame_words [0:MAX_WORDS-1];
  int           block_offset [0:MAX_BLOCKS];
  int           frame_offset [0:MAX_BLOCKS];
  int           blocks = 0;

  // input buffer contents, two slots of 4,096 bytes
  logic [7:0]   input_slot [0:1][0:4095];

  int failures = 0;
  int words_checked = 0;
  int frames_checked = 0;
  int frames_started = 0;
  int frames_finished = 0;
  int tables_sent = 0;
  int encodes_done = 0;
  int copies_done = 0;
  int collisions = 0;
  int refusals = 0;
  int cycle = 0;
  int unsigned random_state = 32'h1234567;
  int grant_percent = 70;
  int credit_percent = 60;
  bit debug = 1'b0;
  int timeout = 4000000;

  always #5 clk = ~clk;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  enc_back #(.LANES(LANES)) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .slice_id         (3'd5),
    .enc_start        (enc_start),
    .enc_in_slot      (enc_in_slot),
    .enc_out_slot     (enc_out_slot),
    .enc_len          (enc_len),
    .enc_coder        (enc_coder),
    .enc_busy         (enc_busy),
    .enc_done         (enc_done),
    .copy_start       (copy_start),
    .copy_slot        (copy_slot),
    .copy_coder       (copy_coder),
    .copy_done        (copy_done),
    .frame_start      (frame_start),
    .frame_seq        (frame_seq),
    .frame_len        (frame_len),
    .frame_coder      (frame_coder),
    .frame_symbol     (frame_symbol),
    .frame_in_slot    (frame_in_slot),
    .frame_out_slot   (frame_out_slot),
    .frame_table_slot (frame_table_slot),
    .frame_table_sent (frame_table_sent),
    .frame_done       (frame_done),
    .frame_busy       (frame_busy),
    .table_we         (table_we),
    .table_addr       (table_addr),
    .table_wdata      (table_wdata),
    .enc_req          (enc_req),
    .enc_slot         (enc_slot),
    .enc_addr         (enc_addr),
    .enc_gnt          (enc_gnt),
    .enc_rvalid       (enc_rvalid),
    .enc_rdata        (enc_rdata),
    .drn_req          (drn_req),
    .drn_slot         (drn_slot),
    .drn_addr         (drn_addr),
    .drn_gnt          (drn_gnt),
    .drn_rvalid       (drn_rvalid),
    .drn_rdata        (drn_rdata),
    .out_valid        (out_valid),
    .out_data         (out_data),
    .out_last         (out_last),
    .out_credit       (out_credit)
  );

  // input buffer model: random refusals, data two cycles after the grant
  logic [LANES-1:0] allow_encode = '0;
  logic             allow_drain = 1'b0;
  logic [LANES-1:0] encode_taken_1 = '0;
  logic [LANES*13-1:0] encode_byte_1;
  logic             drain_taken_1 = 1'b0;
  logic [12:0]      drain_byte_1;
  logic             drain_slot_1;
  logic [LANES-1:0] encode_slot_1;

  assign enc_gnt = enc_req & allow_encode;
  assign drn_gnt = drn_req & allow_drain;

  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      allow_encode[lane] <= (next_random() % 100) < grant_percent;
      encode_taken_1[lane] <= enc_req[lane] & enc_gnt[lane];
      encode_slot_1[lane] <= enc_slot[lane];
      encode_byte_1[lane*13 +: 13] <= {1'b0, enc_addr[lane*9 +: 9], 3'd0};
      enc_rvalid[lane] <= encode_taken_1[lane];
      for (int b = 0; b < 8; b++)
        enc_rdata[lane*64 + b*8 +: 8] <= input_slot[encode_slot_1[lane]][encode_byte_1[lane*13 +: 12] + b];
      if (enc_req[lane] && !enc_gnt[lane])
        refusals++;
    end
    allow_drain <= (next_random() % 100) < grant_percent;
    drain_taken_1 <= drn_req & drn_gnt;
    drain_slot_1 <= drn_slot;
    drain_byte_1 <= {1'b0, drn_addr, 4'd0};
    drn_rvalid <= drain_taken_1;
    for (int b = 0; b < 16; b++)
      drn_rdata[b*8 +: 8] <= input_slot[drain_slot_1][drain_byte_1[11:0] + b];
  end

  // output link checks
  int expected_frame = 0;
  int expected_word = 0;
  int frame_length [0:MAX_BLOCKS];
  int credits_given = 0;
  int words_seen = 0;
  logic [127:0] expected;

  always @(posedge clk) begin
    cycle++;
    if (cycle > timeout)
      $fatal(1, "timeout at frame %0d word %0d", expected_frame, expected_word);
    if (rst_n) begin
      if ($isunknown({enc_busy, enc_done, copy_done, frame_table_sent, frame_done, frame_busy,
                      enc_req, drn_req, out_valid, out_last, out_data})) begin
        failures++;
        $error("unknown control output");
      end
      if (!out_valid && out_data !== 128'd0) begin
        failures++;
        $error("out_data not zero without out_valid");
      end
      if (out_valid) begin
        words_seen++;
        expected = frame_words[frame_offset[expected_frame] + expected_word];
        words_checked++;
        if (out_data !== expected) begin
          failures++;
          if (failures < 20)
            $error("frame %0d word %0d: got %h expected %h", expected_frame, expected_word, out_data, expected);
        end
        if (out_last !== (expected_word == frame_length[expected_frame] - 1)) begin
          failures++;
          $error("frame %0d word %0d: out_last %b", expected_frame, expected_word, out_last);
        end
        if (words_seen > credits_given) begin
          failures++;
          $error("word sent without a credit");
        end
        if (expected_word == frame_length[expected_frame] - 1) begin
          expected_word = 0;
          expected_frame++;
          frames_checked++;
        end else begin
          expected_word++;
        end
      end
      if (debug && (enc_start || enc_done || copy_start || copy_done || frame_start || frame_table_sent || frame_done))
        $display("%0d: enc %b/%b copy %b/%b frame %b/%b/%b", cycle, enc_start, enc_done, copy_start, copy_done,
                 frame_start, frame_table_sent, frame_done);
      if (frame_done)
        frames_finished++;
      if (frame_table_sent)
        tables_sent++;
      if (enc_done)
        encodes_done++;
      if (copy_done)
        copies_done++;
      if (|(dut.write_enable & dut.buffer_read))
        collisions++;
    end
  end

  // stimulus changes on the falling edge, because Verilator lets flops on a gated clock see a value
  // that a timed process writes at the same rising edge

  // credits: one, then the rest of the frame length from the header
  task automatic give_credit();
    out_credit <= 1'b1;
    credits_given++;
    @(negedge clk);
    out_credit <= 1'b0;
  endtask

  initial begin : credit_process
    int frame;
    int granted;
    int length;
    wait (rst_n);
    for (frame = 0; frame < MAX_BLOCKS; frame++) begin
      wait (blocks != 0);
      if (frame >= blocks)
        break;
      @(negedge clk);
      give_credit();
      while (words_seen <= credits_given - 1)
        @(negedge clk);
      length = frame_words[frame_offset[frame]][127:112];
      granted = 1;
      while (granted < length) begin
        if ((next_random() % 100) < credit_percent) begin
          give_credit();
          granted++;
        end else begin
          @(negedge clk);
        end
      end
      while (words_seen < credits_given)
        @(negedge clk);
    end
  end

  task automatic pulse_enc(input bit in_slot, input bit out_slot, input int length, input int coder);
    enc_in_slot <= in_slot;
    enc_out_slot <= out_slot;
    enc_len <= length[12:0];
    enc_coder <= coder[1:0];
    enc_start <= 1'b1;
    @(negedge clk);
    enc_start <= 1'b0;
    enc_in_slot <= 1'bx;
    enc_out_slot <= 1'bx;
    enc_len <= 'x;
    enc_coder <= 'x;
  endtask

  task automatic pulse_copy(input bit slot, input int coder);
    copy_slot <= slot;
    copy_coder <= coder[1:0];
    copy_start <= 1'b1;
    @(negedge clk);
    copy_start <= 1'b0;
    copy_slot <= 1'bx;
    copy_coder <= 'x;
  endtask

  task automatic pulse_frame(input int block, input bit in_slot, input bit out_slot, input bit table_slot);
    frame_seq <= block[15:0];
    frame_len <= block_index[block][12:0];
    frame_coder <= block_index[block][14:13];
    frame_symbol <= block_index[block][22:15];
    frame_in_slot <= in_slot;
    frame_out_slot <= out_slot;
    frame_table_slot <= table_slot;
    frame_start <= 1'b1;
    frames_started++;
    @(negedge clk);
    frame_start <= 1'b0;
    frame_seq <= 'x;
    frame_len <= 'x;
    frame_coder <= 'x;
    frame_symbol <= 'x;
    frame_in_slot <= 1'bx;
    frame_out_slot <= 1'bx;
    frame_table_slot <= 1'bx;
  endtask

  initial begin : control_process
    string prefix;
    int block;
    int length;
    int coder;
    int encode_count;
    int copy_count;
    int table_count;
    bit out_slot;
    bit coded_before;

    if (!$value$plusargs("vectors=%s", prefix))
      $fatal(1, "no +vectors=PREFIX");
    void'($value$plusargs("seed=%d", random_state));
    void'($value$plusargs("grant=%d", grant_percent));
    void'($value$plusargs("credit=%d", credit_percent));
    void'($value$plusargs("timeout=%d", timeout));
    if (random_state == 0)
      random_state = 1;
    debug = $test$plusargs("debug");
    if ($test$plusargs("trace")) begin
      $dumpfile("enc_back_tb.vcd");
      $dumpvars(0, enc_back_tb);
    end

    $readmemh({prefix, ".blocks.hex"}, block_bytes);
    $readmemh({prefix, ".index.hex"}, block_index);
    $readmemh({prefix, ".tables.hex"}, table_words);
    $readmemh({prefix, ".frames.hex"}, frame_words);

    // stale bytes around every block
    for (int s = 0; s < 2; s++)
      for (int i = 0; i < 4096; i++)
        input_slot[s][i] = 8'(next_random());

    block_offset[0] = 0;
    frame_offset[0] = 0;
    while (block_index[blocks] !== 32'hffffffff) begin
      frame_length[blocks] = block_index[blocks][31:23];
      block_offset[blocks + 1] = block_offset[blocks] + block_index[blocks][12:0];
      frame_offset[blocks + 1] = frame_offset[blocks] + frame_length[blocks];
      blocks++;
    end
    $display("enc_back_tb: LANES %0d, %0d blocks", LANES, blocks);

    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    repeat (3) @(negedge clk);

    out_slot = 1'b0;
    coded_before = 1'b0;
    encode_count = 0;
    copy_count = 0;
    table_count = 0;
    for (block = 0; block < blocks; block++) begin
      length = block_index[block][12:0];
      coder = block_index[block][14:13];

      // the input slot is free once the frame two blocks back has left
      while (frames_finished < block - 1)
        @(negedge clk);
      for (int i = 0; i < length; i++)
        input_slot[block & 1][i] = block_bytes[block_offset[block] + i];

      if (coder == 1 || coder == 2) begin
        for (int s = 0; s < 256; s++) begin
          table_we <= 1'b1;
          table_addr <= s[7:0];
          table_wdata <= table_words[block * 256 + s];
          @(negedge clk);
        end
        table_we <= 1'b0;
        table_addr <= 'x;
        table_wdata <= 'x;

        // the previous table must have left before its slot is overwritten
        if (coded_before) begin
          while (tables_sent < table_count)
            @(negedge clk);
          out_slot = ~out_slot;
        end
        pulse_enc(block & 1, out_slot, length, coder);
        encode_count++;
        while (encodes_done < encode_count)
          @(negedge clk);
        if (enc_busy !== 1'b0) begin
          failures++;
          $error("enc_busy high after enc_done");
        end

        // the copy goes into the slot of the previous frame's lane streams
        while (frames_finished < block)
          @(negedge clk);
        pulse_copy(~out_slot, coder);
        copy_count++;
        while (copies_done < copy_count)
          @(negedge clk);
        pulse_frame(block, block & 1, out_slot, ~out_slot);
        table_count = frames_started;
        coded_before = 1'b1;
      end else begin
        while (frames_finished < block)
          @(negedge clk);
        pulse_frame(block, block & 1, 1'bx, 1'bx);
      end
    end

    while (frames_finished < blocks)
      @(negedge clk);
    repeat (10) @(negedge clk);

    if (frames_checked != blocks) begin
      failures++;
      $error("%0d frames checked of %0d", frames_checked, blocks);
    end
    if (tables_sent != blocks) begin
      failures++;
      $error("%0d table pulses for %0d frames", tables_sent, blocks);
    end
    if (encodes_done != encode_count || copies_done != copy_count) begin
      failures++;
      $error("%0d encodes and %0d copies done of %0d and %0d", encodes_done, copies_done, encode_count, copy_count);
    end
    if (frame_busy !== 1'b0 || enc_busy !== 1'b0) begin
      failures++;
      $error("busy after the last frame");
    end
    $display("enc_back_tb: %0d frames, %0d words checked, %0d write and read collisions, %0d refusals, %0d cycles",
             frames_checked, words_checked, collisions, refusals, cycle);
    if (failures != 0)
      $error("enc_back_tb: %0d failures", failures);
    else
      $display("enc_back_tb: passed");
    $finish;
  end

endmodule
