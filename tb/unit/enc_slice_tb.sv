`timescale 1ns / 1ps

module enc_slice_tb;

  parameter LANES = 2;
  localparam BLOCKS = 12;
  localparam SLICE_ID = 5;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic [127:0] in_data = 128'd0;
  logic [4:0]   in_bytes = 5'd0;
  logic         in_last = 1'b0;
  logic [1:0]   in_mode = 2'd0;
  logic [15:0]  in_seq = 16'd0;
  logic         out_credit = 1'b0;
  wire          in_credit;
  wire          out_valid;
  wire  [127:0] out_data;
  wire          out_last;
  wire          sts_idle;
  wire          sts_coder_valid;
  wire  [1:0]   sts_coder;
  wire  [11:0]  sts_build;
  wire  [13:0]  scan_out;

  logic [7:0] block_data [BLOCKS][4096];
  int         block_length [BLOCKS];
  int         block_mode [BLOCKS];
  int         chosen_coder [BLOCKS];
  int         build_cycles [BLOCKS];

  int checks = 0;
  int failures = 0;
  int credits_back = 0;
  int coders_seen = 0;
  int frames_seen = 0;
  int words_total = 0;
  int last_progress = 0;
  int cycle = 0;

  always #5 clk = ~clk;

  initial begin
    if ($test$plusargs("trace")) begin
      $dumpfile("enc_slice_tb.vcd");
      $dumpvars(0, enc_slice_tb);
    end
  end

  enc_slice #(
    .LANES (LANES)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (in_valid),
    .in_data         (in_data),
    .in_bytes        (in_bytes),
    .in_last         (in_last),
    .in_mode         (in_mode),
    .in_seq          (in_seq),
    .in_credit       (in_credit),
    .out_valid       (out_valid),
    .out_data        (out_data),
    .out_last        (out_last),
    .out_credit      (out_credit),
    .ctl_slice_id    (3'(SLICE_ID)),
    .sts_idle        (sts_idle),
    .sts_coder_valid (sts_coder_valid),
    .sts_coder       (sts_coder),
    .sts_build       (sts_build),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (14'd0),
    .scan_out        (scan_out)
  );

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      $error("%s", message);
    end
  endtask

  // blocks of every kind: raw, single symbol, short, full and skewed
  function automatic void make_blocks();
    int lengths [BLOCKS] = '{4096, 1, 1000, 17, 300, 4095, 2, 3000, 4096, 777, 64, 2048};
    int modes [BLOCKS] = '{1, 0, 2, 1, 3, 3, 2, 1, 2, 0, 1, 2};
    for (int block = 0; block < BLOCKS; block++) begin
      block_length[block] = lengths[block];
      block_mode[block] = modes[block];
      for (int index = 0; index < 4096; index++) begin
        case (block % 4)
          0: block_data[block][index] = 8'($urandom);
          1: block_data[block][index] = 8'h7e;
          2: block_data[block][index] = 8'(($urandom % 16 == 0) ? $urandom : index % 5);
          default: block_data[block][index] = 8'(97 + ($urandom % 26) % (1 + index % 26));
        endcase
      end
    end
  endfunction

  // input link: slot credits, words in any cycles, junk past the valid bytes
  int link_credits = 2;

  always @(posedge clk) begin
    cycle++;
    if (rst_n && in_credit) begin
      credits_back++;
      link_credits++;
    end
  end

  task automatic send_block(input int block);
    int words = (block_length[block] + 15) / 16;
    wait (link_credits > 0);
    link_credits--;
    for (int word = 0; word < words; word++) begin
      int valid_bytes = block_length[block] - word * 16;
      if (valid_bytes > 16)
        valid_bytes = 16;
      @(negedge clk);
      in_valid = 1'b1;
      for (int position = 0; position < 16; position++)
        in_data[position*8 +: 8] = (position < valid_bytes) ? block_data[block][word*16 + position] : 8'($urandom);
      in_bytes = 5'(valid_bytes);
      in_last = (word == words - 1);
      in_mode = 2'(block_mode[block]);
      in_seq = 16'(block);
      if ($urandom % 8 == 0) begin
        @(negedge clk);
        in_valid = 1'b0;
        in_data = {4{$urandom}};
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    in_last = 1'b0;
  endtask

  // output link: one credit, the length from the header, then the rest
  int frame_words_expected = 0;
  int frame_words_seen = 0;
  logic [127:0] header;

  task automatic pulse_credit();
    @(negedge clk);
    out_credit = 1'b1;
    @(negedge clk);
    out_credit = 1'b0;
    if ($urandom % 4 == 0)
      repeat ($urandom % 5) @(negedge clk);
  endtask

  // some frames wait long for their first credit, as behind other slices' frames
  task automatic take_frame(input int block);
    int length;
    if (block % 3 == 0)
      repeat (2000 + $urandom % 3000) @(negedge clk);
    pulse_credit();
    wait (frame_words_seen >= 1);
    length = header[127:112];
    for (int word = 1; word < length; word++)
      pulse_credit();
    wait (frame_words_seen >= length);
  endtask

  // expected segment of lane k
  function automatic int lane_start(input int block, input int lane);
    int segment = (block_length[block] + LANES - 1) / LANES;
    int start = lane * segment;
    return (start < block_length[block]) ? start : block_length[block];
  endfunction

  function automatic int lane_bytes(input int block, input int lane);
    int segment = (block_length[block] + LANES - 1) / LANES;
    int stop = (lane + 1) * segment;
    if (stop > block_length[block])
      stop = block_length[block];
    return stop - lane_start(block, lane);
  endfunction

  logic [127:0] frame_store [400];
  int           current_frame = 0;

  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      last_progress = cycle;
      words_total++;
      if (frame_words_seen == 0)
        header = out_data;
      frame_store[frame_words_seen] = out_data;
      frame_words_seen++;
      checks++;
      if (out_last !== (frame_words_seen == header[127:112])) begin
        failures++;
        $error("frame %0d: out_last %0b at word %0d of %0d", current_frame, out_last,
               frame_words_seen - 1, header[127:112]);
      end
    end
    if (rst_n && sts_coder_valid) begin
      chosen_coder[coders_seen] = sts_coder;
      build_cycles[coders_seen] = sts_build;
      coders_seen++;
      last_progress = cycle;
    end
  end

  task automatic check_frame(input int block);
    int coder = header[33:32];
    int words = header[127:112];
    int expected_words = 1;
    int raw_flags = header[58:56];
    string name = $sformatf("frame %0d", block);
    check(header[15:0] == 16'(block), $sformatf("%s: sequence %0d", name, header[15:0]));
    check(header[28:16] == 13'(block_length[block]), $sformatf("%s: length %0d", name, header[28:16]));
    check(header[39:36] == 4'(LANES), $sformatf("%s: lanes %0d", name, header[39:36]));
    check(header[42:40] == 3'(SLICE_ID), $sformatf("%s: slice %0d", name, header[42:40]));
    check(coder == chosen_coder[block], $sformatf("%s: coder %0d, reported %0d", name, coder, chosen_coder[block]));
    check(header[31:29] == 0 && header[35:34] == 0 && header[47:43] == 0 && header[63:59] == 0,
          $sformatf("%s: reserved header bits set", name));
    if (coder == 3) begin
      check(words == 1, $sformatf("%s: single-symbol frame of %0d words", name, words));
      check(header[55:48] == block_data[block][0], $sformatf("%s: symbol %0h", name, header[55:48]));
      check(raw_flags == 0 && header[111:64] == 0, $sformatf("%s: single frame with lanes", name));
    end else begin
      if (coder == 0)
        check(raw_flags == (1 << LANES) - 1, $sformatf("%s: raw flags %0b", name, raw_flags));
      if (coder == 1)
        expected_words += 8;
      if (coder == 2)
        expected_words += 24;
      for (int lane = 0; lane < LANES; lane++) begin
        int stream = header[64 + lane*16 +: 13];
        expected_words += (stream + 15) / 16;
        if (raw_flags[lane])
          check(stream == lane_bytes(block, lane), $sformatf("%s: raw lane %0d of %0d bytes", name, lane, stream));
      end
      check(words == expected_words, $sformatf("%s: %0d words, sections add to %0d", name, words, expected_words));
      // raw lanes hold the block bytes, zero padded
      if (words == expected_words) begin
        int word = 1 + ((coder == 1) ? 8 : 0) + ((coder == 2) ? 24 : 0);
        for (int lane = 0; lane < LANES; lane++) begin
          int stream = header[64 + lane*16 +: 13];
          if (raw_flags[lane]) begin
            int mismatches = 0;
            for (int index = 0; index < (stream + 15) / 16 * 16; index++) begin
              logic [7:0] expected = (index < stream) ? block_data[block][lane_start(block, lane) + index] : 8'd0;
              if (frame_store[word + index / 16][(index % 16)*8 +: 8] !== expected)
                mismatches++;
            end
            check(mismatches == 0, $sformatf("%s: raw lane %0d has %0d wrong bytes", name, lane, mismatches));
          end
          word += (stream + 15) / 16;
        end
      end
    end
  endtask

  // the input buffer and histogram memories are never enabled in an idle slice
  int idle_cycles = 0;

  always @(posedge clk) begin
    if (rst_n && sts_idle) begin
      idle_cycles++;
      checks++;
      if (dut.u_input_buffer.sram_ce !== 4'd0
          || dut.gen_histogram[0].u_histogram.u_file.ren !== 1'b0
          || dut.gen_histogram[0].u_histogram.u_file.wen !== 1'b0
          || dut.gen_histogram[1].u_histogram.u_file.ren !== 1'b0
          || dut.gen_histogram[1].u_histogram.u_file.wen !== 1'b0) begin
        failures++;
        $error("memory enabled in an idle slice: input buffer %b, files %b%b %b%b, requests %b %b %b",
               dut.u_input_buffer.sram_ce,
               dut.gen_histogram[0].u_histogram.u_file.ren, dut.gen_histogram[0].u_histogram.u_file.wen,
               dut.gen_histogram[1].u_histogram.u_file.ren, dut.gen_histogram[1].u_histogram.u_file.wen,
               dut.enc_req, dut.cnt_req, dut.drn_req);
      end
    end
  end

  initial begin
    make_blocks();
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    check(sts_idle == 1'b0, "idle during the clear after reset");
    wait (sts_idle);
    repeat (5) @(negedge clk);

    fork
      for (int block = 0; block < BLOCKS; block++)
        send_block(block);
      forever begin
        @(negedge clk);
        if (cycle - last_progress > 20000) begin
          $error("no progress for 20000 cycles: %0d frames, %0d coders", frames_seen, coders_seen);
          $fatal(1, "enc_slice_tb stalled");
        end
      end
    join_none

    for (int block = 0; block < BLOCKS; block++) begin
      frame_words_seen = 0;
      current_frame = block;
      take_frame(block);
      @(negedge clk);
      check_frame(block);
      frames_seen++;
      $display("frame %0d: coder %0d, %0d bytes, %0d words, build %0d cycles", block, header[33:32],
               header[28:16], header[127:112], build_cycles[block]);
    end
    disable fork;

    repeat (20) @(negedge clk);
    check(sts_idle == 1'b1, "not idle after the last frame");
    check(credits_back == BLOCKS, $sformatf("%0d slot credits returned for %0d blocks", credits_back, BLOCKS));
    check(coders_seen == BLOCKS, $sformatf("%0d coder reports for %0d blocks", coders_seen, BLOCKS));
    check(idle_cycles > 0, "never idle");
    $display("enc_slice_tb: %0d frames, %0d words, %0d cycles", frames_seen, words_total, cycle);
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0)
      $fatal(1, "enc_slice_tb failed");
    $finish;
  end

endmodule
