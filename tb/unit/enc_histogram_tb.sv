`timescale 1ns / 1ps

module enc_histogram_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        count_valid = 1'b0;
  logic [7:0]  count_byte = 8'd0;
  logic        build_own = 1'b0;
  logic        rf_ren = 1'b0;
  logic [5:0]  rf_raddr = 6'd0;
  logic        rf_wen = 1'b0;
  logic [5:0]  rf_waddr = 6'd0;
  logic [63:0] rf_wdata = 64'd0;
  logic [63:0] rf_wmask = 64'd0;
  wire  [63:0] rf_rdata;
  wire         busy;
  wire         ready;

  int expected [256];
  int checks = 0;
  int failures = 0;
  int sent = 0;

  always #5 clk = ~clk;

  initial begin
    if ($test$plusargs("trace")) begin
      $dumpfile("enc_histogram_tb.vcd");
      $dumpvars(0, enc_histogram_tb);
    end
  end

  enc_histogram dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .count_valid (count_valid),
    .count_byte  (count_byte),
    .busy        (busy),
    .ready       (ready),
    .build_own   (build_own),
    .rf_ren      (rf_ren),
    .rf_raddr    (rf_raddr),
    .rf_rdata    (rf_rdata),
    .rf_wen      (rf_wen),
    .rf_waddr    (rf_waddr),
    .rf_wdata    (rf_wdata),
    .rf_wmask    (rf_wmask)
  );

  // the file is left alone while nothing is counted
  always @(posedge clk) begin
    if (rst_n && ready && !build_own && !count_valid && !busy) begin
      checks++;
      if (dut.u_file.ren !== 1'b0 || dut.u_file.wen !== 1'b0) begin
        failures++;
        $error("file enabled while idle");
      end
    end
  end

  // stimulus changes on the falling edge, because under Verilator a flop
  // behind a clock gate sees a value set by the bench on the same rising edge
  task automatic count_one(input int value);
    count_valid <= 1'b1;
    count_byte <= value[7:0];
    expected[value]++;
    sent++;
    @(negedge clk);
    count_valid <= 1'b0;
  endtask

  task automatic pause(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // a repeat of 'value' at the given distance, with other bytes between
  task automatic repeat_at(input int value, input int distance, input int other);
    count_one(value);
    for (int step = 1; step < distance; step++)
      count_one((other + step) & 255);
    count_one(value);
  endtask

  task automatic compare_file(input string label);
    int word;
    wait (!busy);
    @(negedge clk);
    build_own <= 1'b1;
    for (word = 0; word < 64; word++) begin
      rf_ren <= 1'b1;
      rf_raddr <= word[5:0];
      @(negedge clk);
      rf_ren <= 1'b0;
      for (int field = 0; field < 4; field++) begin
        checks++;
        if (rf_rdata[field*16 +: 16] !== expected[word*4 + field][15:0]) begin
          failures++;
          $error("%s: byte %0d counted %0d, expected %0d", label, word*4 + field,
                 rf_rdata[field*16 +: 16], expected[word*4 + field]);
        end
      end
    end
    build_own <= 1'b0;
    @(negedge clk);
  endtask

  // clears the file through the builder port, as the builder does at its end
  task automatic builder_clear();
    @(negedge clk);
    build_own <= 1'b1;
    for (int word = 0; word < 64; word++) begin
      rf_wen <= 1'b1;
      rf_waddr <= word[5:0];
      rf_wdata <= 64'd0;
      rf_wmask <= {64{1'b1}};
      @(negedge clk);
    end
    rf_wen <= 1'b0;
    build_own <= 1'b0;
    @(negedge clk);
    for (int value = 0; value < 256; value++)
      expected[value] = 0;
  endtask

  initial begin
    for (int value = 0; value < 256; value++)
      expected[value] = 0;
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    wait (ready);
    @(negedge clk);

    // the clear after reset
    compare_file("after reset");

    // back-to-back identical bytes
    for (int run = 0; run < 20; run++)
      count_one(8'h41);
    pause(3);
    for (int run = 0; run < 7; run++)
      count_one(8'h00);

    // repeats at distances one to four, in the same word and in others
    for (int distance = 1; distance <= 4; distance++) begin
      repeat_at(8'h80, distance, 8'h80);
      repeat_at(8'h81, distance, 8'h90);
      repeat_at(8'hff, distance, 8'hfc);
      pause(distance);
    end
    for (int distance = 1; distance <= 4; distance++)
      for (int value = 16; value < 24; value++)
        repeat_at(value, distance, value ^ 1);
    compare_file("repeats");

    // random bytes from small alphabets, with and without gaps
    builder_clear();
    compare_file("builder clear");
    for (int alphabet = 1; alphabet <= 9; alphabet++) begin
      for (int step = 0; step < 600; step++) begin
        count_one(($urandom % alphabet) * 3 + alphabet);
        if ($urandom % 5 == 0)
          pause($urandom % 4);
      end
    end
    for (int step = 0; step < 4096; step++)
      count_one($urandom % 256);
    compare_file("random");

    // one byte value for a whole 4,096-byte block
    builder_clear();
    for (int step = 0; step < 4096; step++)
      count_one(8'h5a);
    compare_file("single value");

    $display("enc_histogram_tb: %0d bytes counted, %0d checks", sent, checks);
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0)
      $fatal(1, "enc_histogram_tb failed");
    $finish;
  end

endmodule
