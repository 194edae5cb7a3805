`timescale 1ns / 1ps

module enc_builder_tb #(
  parameter int LANES = 2
);

  localparam int FILES = (LANES > 2) ? LANES : 2;
  localparam int RECORD_WORDS = 1 + 64 + 64 + 256;
  localparam int MAX_CASES = 2048;
  localparam int BUDGET = 2000;
  localparam int WATCHDOG = 20000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic [12:0]  block_len = 13'd0;
  logic [1:0]   mode = 2'd0;
  logic [1:0]   busy_lanes = 2'd0;
  logic         tables_free = 1'b1;
  wire          busy;
  wire          done;
  wire  [1:0]   coder;
  wire  [7:0]   symbol;
  wire  [11:0]  cycles;
  wire  [FILES-1:0]    rf_ren;
  wire  [FILES*6-1:0]  rf_raddr;
  wire  [FILES*64-1:0] rf_rdata;
  wire  [FILES-1:0]    rf_wen;
  wire  [FILES*6-1:0]  rf_waddr;
  wire  [FILES*64-1:0] rf_wdata;
  wire  [FILES*64-1:0] rf_wmask;
  wire          table_we;
  wire  [7:0]   table_addr;
  wire  [63:0]  table_wdata;

  // the bench loads and checks the files through their own ports
  logic         bench_own = 1'b0;
  logic               bench_ren = 1'b0;
  logic [5:0]         bench_raddr = 6'd0;
  logic               bench_wen = 1'b0;
  logic [5:0]         bench_waddr = 6'd0;
  logic [FILES*64-1:0] bench_wdata = '0;

  logic [63:0]  vectors [0:MAX_CASES*RECORD_WORDS];
  logic [63:0]  written [0:255];
  int           write_count [0:255];
  int           edge_count = 0;
  int           start_edge = 0;
  int           done_edge = 0;
  int           checks = 0;
  int           failures = 0;
  int           longest = 0;
  int           longest_case = -1;
  bit           in_build = 1'b0;
  int           build_delay = 0;

  always #5 clk = ~clk;

  // optional report of the cycles spent in each step of the build
  logic [3:0] last_phase = 4'd0;
  int         phase_edge = 0;

  always @(posedge clk) begin
    if ($test$plusargs("steps") && dut.phase != last_phase) begin
      $display("  step %0d took %0d cycles", last_phase, edge_count - phase_edge);
      last_phase <= dut.phase;
      phase_edge <= edge_count;
    end
  end

  initial begin
    if ($test$plusargs("trace")) begin
      $dumpfile("enc_builder_tb.vcd");
      $dumpvars(0, enc_builder_tb);
    end
  end

  enc_builder #(
    .LANES (LANES)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .start       (start),
    .block_len   (block_len),
    .mode        (mode),
    .busy_lanes  (busy_lanes),
    .tables_free (tables_free),
    .busy        (busy),
    .done        (done),
    .coder       (coder),
    .symbol      (symbol),
    .cycles      (cycles),
    .rf_ren      (rf_ren),
    .rf_raddr    (rf_raddr),
    .rf_rdata    (rf_rdata),
    .rf_wen      (rf_wen),
    .rf_waddr    (rf_waddr),
    .rf_wdata    (rf_wdata),
    .rf_wmask    (rf_wmask),
    .table_we    (table_we),
    .table_addr  (table_addr),
    .table_wdata (table_wdata)
  );

  // file ports as the macros see them
  wire [FILES-1:0]    file_ren;
  wire [FILES*6-1:0]  file_raddr;
  wire [FILES-1:0]    file_wen;
  wire [FILES*6-1:0]  file_waddr;
  wire [FILES*64-1:0] file_wdata;
  wire [FILES*64-1:0] file_wmask;
  wire [FILES-1:0]    file_rclk;
  wire [FILES-1:0]    file_wclk;

  for (genvar file = 0; file < FILES; file++) begin : gen_file
    assign file_ren[file] = bench_own ? bench_ren : rf_ren[file];
    assign file_raddr[file*6 +: 6] = bench_own ? bench_raddr : rf_raddr[file*6 +: 6];
    assign file_wen[file] = bench_own ? bench_wen : rf_wen[file];
    assign file_waddr[file*6 +: 6] = bench_own ? bench_waddr : rf_waddr[file*6 +: 6];
    assign file_wdata[file*64 +: 64] = bench_own ? bench_wdata[file*64 +: 64] : rf_wdata[file*64 +: 64];
    assign file_wmask[file*64 +: 64] = bench_own ? {64{1'b1}} : rf_wmask[file*64 +: 64];

    enc_regfile_64x64 u_file (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (1'b0),
      .ren     (file_ren[file]),
      .raddr   (file_raddr[file*6 +: 6]),
      .rdata   (rf_rdata[file*64 +: 64]),
      .wen     (file_wen[file]),
      .waddr   (file_waddr[file*6 +: 6]),
      .wdata   (file_wdata[file*64 +: 64]),
      .wmask   (file_wmask[file*64 +: 64])
    );

    assign file_rclk[file] = u_file.u_macro.rclk;
    assign file_wclk[file] = u_file.u_macro.wclk;
  end

  task automatic fail(input string message);
    failures++;
    $display("ERROR: %s", message);
  endtask

  // ports, table writes and busy, every edge
  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (start)
      start_edge <= edge_count;
    if (done)
      done_edge <= edge_count;
    if (rst_n && !bench_own && !busy && (rf_ren != '0 || rf_wen != '0))
      fail("register file used while the builder is not busy");
    if (rst_n && in_build && !start && !done && !busy)
      fail("busy low during a build");
    if (table_we) begin
      if (!tables_free)
        fail($sformatf("table written at symbol %0d before the tables were free", table_addr));
      written[table_addr] <= table_wdata;
      write_count[table_addr] <= write_count[table_addr] + 1;
    end
  end

  // read data against a shadow of every file word
  // A read returns the word as it was before any write of the same edge. The
  // shadow is written from the ports at the bench clock, so it does not follow
  // a macro clock pin that arrives early or late.
  logic [63:0]    shadow [FILES][64];
  bit             shadow_known [FILES][64];
  logic [63:0]    expected_read [FILES];
  bit [FILES-1:0] read_pending = '0;
  bit [FILES-1:0] read_same_edge = '0;
  int             reads_checked [FILES];
  int             same_edge [FILES];
  int             wrong_reads [FILES];
  int             wrong_same_edge [FILES];
  int             read_errors = 0;

  always @(posedge clk) begin
    for (int file = 0; file < FILES; file++) begin
      automatic logic [5:0] raddr = file_raddr[file*6 +: 6];
      automatic logic [5:0] waddr = file_waddr[file*6 +: 6];
      automatic logic [63:0] mask = file_wmask[file*64 +: 64];
      read_pending[file] = rst_n && file_ren[file] && shadow_known[file][raddr];
      read_same_edge[file] = read_pending[file] && file_wen[file] && waddr == raddr;
      if (file_ren[file])
        expected_read[file] = shadow[file][raddr];
      if (file_wen[file]) begin
        shadow[file][waddr] = (shadow[file][waddr] & ~mask) | (file_wdata[file*64 +: 64] & mask);
        shadow_known[file][waddr] = shadow_known[file][waddr] || mask == {64{1'b1}};
      end
    end
  end

  always @(negedge clk) begin
    for (int file = 0; file < FILES; file++) begin
      if (read_pending[file]) begin
        checks++;
        reads_checked[file]++;
        if (read_same_edge[file])
          same_edge[file]++;
        if (rf_rdata[file*64 +: 64] !== expected_read[file]) begin
          read_errors++;
          wrong_reads[file]++;
          if (read_same_edge[file])
            wrong_same_edge[file]++;
          if (read_errors <= 10)
            fail($sformatf("file %0d word %0d read %h at edge %0d, expected %h%s", file, file_raddr[file*6 +: 6],
                           rf_rdata[file*64 +: 64], edge_count - 1, expected_read[file],
                           read_same_edge[file] ? ", the word before the write of the same edge" : ""));
          else
            failures++;
        end
      end
    end
  end

  // macro clock pins
  // Both pins of a file carry one gated clock. An edge on either pin must come
  // with a read or a write request, or with reset, and the other pin must rise
  // with it.
  bit [FILES-1:0] request = '0;
  bit [FILES-1:0] rclk_rose = '0;
  bit [FILES-1:0] wclk_rose = '0;
  int             rclk_edges [FILES];
  int             wclk_edges [FILES];
  int             requests [FILES];
  int             pins_apart [FILES];
  int             spare_edges [FILES];
  int             lone_edges [FILES];
  int             first_pins_apart [FILES];
  int             first_spare_edge [FILES];
  int             first_lone_edge [FILES];

  always @(posedge clk)
    for (int file = 0; file < FILES; file++)
      request[file] = file_ren[file] | file_wen[file] | !rst_n;

  for (genvar file = 0; file < FILES; file++) begin : gen_clock_watch
    always @(posedge file_rclk[file]) begin
      rclk_rose[file] = 1'b1;
      rclk_edges[file]++;
    end

    always @(posedge file_wclk[file]) begin
      wclk_rose[file] = 1'b1;
      wclk_edges[file]++;
    end

    always @(posedge file_rclk[file] or negedge file_rclk[file] or posedge file_wclk[file] or negedge file_wclk[file])
      if (file_rclk[file] !== file_wclk[file]) begin
        if (pins_apart[file] == 0)
          first_pins_apart[file] = edge_count;
        pins_apart[file]++;
      end
  end

  always @(negedge clk) begin
    for (int file = 0; file < FILES; file++) begin
      if (request[file])
        requests[file]++;
      if ((rclk_rose[file] || wclk_rose[file]) && !request[file]) begin
        if (spare_edges[file] == 0)
          first_spare_edge[file] = edge_count - 1;
        spare_edges[file]++;
      end
      if (rclk_rose[file] != wclk_rose[file]) begin
        if (lone_edges[file] == 0)
          first_lone_edge[file] = edge_count - 1;
        lone_edges[file]++;
      end
      rclk_rose[file] = 1'b0;
      wclk_rose[file] = 1'b0;
    end
  end

  task automatic check_files();
    int total;
    total = 0;
    for (int file = 0; file < FILES; file++) begin
      $display("file %0d: %0d reads checked, %0d of them with a write of the same word on the edge, %0d and %0d wrong",
               file, reads_checked[file], same_edge[file], wrong_reads[file], wrong_same_edge[file]);
      $display("file %0d: rclk %0d and wclk %0d edges, %0d cycles with ren, wen or reset", file, rclk_edges[file],
               wclk_edges[file], requests[file]);
      total += same_edge[file];
      checks += 3;
      if (pins_apart[file] != 0)
        fail($sformatf("file %0d: rclk and wclk differ %0d times, first at edge %0d", file, pins_apart[file],
                       first_pins_apart[file]));
      if (spare_edges[file] != 0)
        fail($sformatf("file %0d: macro clock rose in %0d cycles without ren, wen or reset, first at edge %0d", file,
                       spare_edges[file], first_spare_edge[file]));
      if (lone_edges[file] != 0)
        fail($sformatf("file %0d: one clock pin rose without the other in %0d cycles, first at edge %0d", file,
                       lone_edges[file], first_lone_edge[file]));
    end
    checks++;
    if (total == 0)
      fail("no read met a write of the same word on one edge");
  endtask

  // a build that never ends would hang the run
  always @(negedge clk)
    if (in_build && edge_count - start_edge > build_delay + WATCHDOG) begin
      fail($sformatf("no done %0d cycles after the start", edge_count - start_edge));
      check_files();
      $display("%0d passed, %0d failed", checks - failures, failures);
      $fatal(1, "enc_builder_tb failed");
    end

  // the second image is shared out between the files after the first
  task automatic load_files(input int base);
    logic [63:0] rest;
    logic [FILES*64-1:0] words;
    @(negedge clk);
    bench_own <= 1'b1;
    for (int word = 0; word < 64; word++) begin
      words = '0;
      words[63:0] = vectors[base + 1 + word];
      rest = vectors[base + 65 + word];
      for (int file = 1; file < FILES; file++)
        for (int field = 0; field < 4; field++) begin
          words[file*64 + field*16 +: 16] = (file == FILES - 1) ? rest[field*16 +: 16]
                                                                 : rest[field*16 +: 16] >> 1;
          rest[field*16 +: 16] = rest[field*16 +: 16] - words[file*64 + field*16 +: 16];
        end
      bench_wen <= 1'b1;
      bench_waddr <= word[5:0];
      bench_wdata <= words;
      @(negedge clk);
    end
    bench_wen <= 1'b0;
    bench_own <= 1'b0;
    @(negedge clk);
  endtask

  task automatic check_files_clear(input int index);
    @(negedge clk);
    bench_own <= 1'b1;
    for (int word = 0; word < 64; word++) begin
      bench_ren <= 1'b1;
      bench_raddr <= word[5:0];
      @(negedge clk);
      checks++;
      if (rf_rdata !== '0)
        fail($sformatf("case %0d: word %0d of the files not cleared: %h", index, word, rf_rdata));
    end
    bench_ren <= 1'b0;
    bench_own <= 1'b0;
    @(negedge clk);
  endtask

  task automatic run_case(input int index);
    int          base;
    logic [63:0] header;
    int          delay;
    int          measured;
    bit          writes;
    logic [1:0]  expected_coder;
    logic [7:0]  expected_symbol;

    base = 1 + index * RECORD_WORDS;
    header = vectors[base];
    delay = int'(header[28:17]);
    expected_coder = header[30:29];
    expected_symbol = header[38:31];
    writes = header[39];
    for (int entry = 0; entry < 256; entry++)
      write_count[entry] = 0;

    load_files(base);

    start <= 1'b1;
    block_len <= header[12:0];
    mode <= header[14:13];
    busy_lanes <= header[16:15];
    tables_free <= (delay == 0);
    build_delay = delay;
    in_build = 1'b1;
    @(negedge clk);
    start <= 1'b0;
    fork
      begin
        repeat (delay) @(negedge clk);
        tables_free <= 1'b1;
      end
      begin
        @(posedge clk iff done);
      end
    join
    @(negedge clk);
    in_build = 1'b0;

    measured = done_edge - start_edge;
    checks += 4;
    // a wait for the code tables is not counted
    if (delay == 0 && cycles != 12'(measured))
      fail($sformatf("case %0d: cycles reads %0d, measured %0d", index, cycles, measured));
    if (delay != 0 && (cycles > 12'(measured) || int'(cycles) < measured - delay))
      fail($sformatf("case %0d: cycles reads %0d, measured %0d with a wait of %0d", index, cycles, measured, delay));
    if (coder !== expected_coder)
      fail($sformatf("case %0d: coder %0d, expected %0d", index, coder, expected_coder));
    if (symbol !== expected_symbol)
      fail($sformatf("case %0d: symbol %0d, expected %0d", index, symbol, expected_symbol));
    if (delay == 0 && measured > BUDGET)
      fail($sformatf("case %0d: build took %0d cycles, over %0d", index, measured, BUDGET));
    if (delay == 0 && measured > longest) begin
      longest = measured;
      longest_case = index;
    end

    for (int entry = 0; entry < 256; entry++) begin
      checks++;
      if (writes && write_count[entry] != 1)
        fail($sformatf("case %0d: table word %0d written %0d times", index, entry, write_count[entry]));
      else if (!writes && write_count[entry] != 0)
        fail($sformatf("case %0d: table word %0d written without a code", index, entry));
      else if (writes && written[entry] !== vectors[base + 129 + entry])
        fail($sformatf("case %0d: table word %0d is %h, expected %h", index, entry, written[entry],
                       vectors[base + 129 + entry]));
    end

    check_files_clear(index);
    $display("case %0d: N %0d mode %0d coder %0d in %0d cycles", index, header[12:0], header[14:13],
             coder, measured);
  endtask

  initial begin
    string path;
    int    total;

    if (!$value$plusargs("vectors=%s", path))
      path = "tests/cases/builder/builder.hex";
    $readmemh(path, vectors);
    total = int'(vectors[0]);
    if (total < 1 || total > MAX_CASES)
      $fatal(1, "no vectors read from %s", path);

    // the files power up unknown; the builder's clear leaves them zero after a build
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    @(negedge clk);
    bench_own <= 1'b1;
    for (int word = 0; word < 64; word++) begin
      bench_wen <= 1'b1;
      bench_waddr <= word[5:0];
      bench_wdata <= '0;
      @(negedge clk);
    end
    bench_wen <= 1'b0;
    bench_own <= 1'b0;

    for (int index = 0; index < total; index++)
      run_case(index);

    check_files();
    $display("enc_builder_tb: LANES %0d, %0d cases, longest build %0d cycles (case %0d), budget %0d", LANES, total, longest,
             longest_case, BUDGET);
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0)
      $fatal(1, "enc_builder_tb failed");
    $finish;
  end

endmodule
