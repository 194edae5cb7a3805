`timescale 1ns / 1ps

module enc_sram_idle_tb;

  localparam int SCAN_WIDTH = 8 * 30 + 13;
  localparam int RESET_CYCLES = 24;
  localparam int IDLE_CYCLES = 5000;
  localparam int AFTER_CYCLES = 2000;
  localparam int ENABLES = 14;
  localparam logic [11:0] ADDRESS_CTRL = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00c;

  // clocks, axil_clk rising with every other clk edge

  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  int cycle = 0;

  always begin
    #0.4715;
    clk = 1'b1;
    axil_clk = !axil_clk;
    #0.4715;
    clk = 1'b0;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // engine

  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;
  logic [255:0] s_lit_tdata = '0;
  logic [31:0] s_lit_tkeep = '0;
  logic s_lit_tlast = 1'b0;
  logic s_lit_tvalid = 1'b0;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic [31:0] s_axil_wdata = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_rready = 1'b0;
  wire s_lit_tready;
  wire [255:0] m_enc_tdata;
  wire [31:0] m_enc_tkeep;
  wire m_enc_tlast;
  wire m_enc_tvalid;
  wire s_axil_awready;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  wire [SCAN_WIDTH-1:0] scan_out;

  enc_engine dut (
    .clk            (clk),
    .axil_clk       (axil_clk),
    .rst_n          (rst_n),
    .axil_rst_n     (axil_rst_n),
    .s_lit_tdata    (s_lit_tdata),
    .s_lit_tkeep    (s_lit_tkeep),
    .s_lit_tlast    (s_lit_tlast),
    .s_lit_tvalid   (s_lit_tvalid),
    .s_lit_tready   (s_lit_tready),
    .m_enc_tdata    (m_enc_tdata),
    .m_enc_tkeep    (m_enc_tkeep),
    .m_enc_tlast    (m_enc_tlast),
    .m_enc_tvalid   (m_enc_tvalid),
    .m_enc_tready   (1'b1),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (4'hf),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ({SCAN_WIDTH{1'b0}}),
    .scan_out       (scan_out)
  );

  // enable pins, 14 per slice
  // bits 0 to 3 are the input buffer, 4 and 5 the code tables, 6 to 9 the
  // output buffers, 10 and 11 the histogram reads and 12 and 13 their writes

  wire [ENABLES-1:0] enable [8];

  for (genvar index = 0; index < 8; index++) begin : gen_slice_pins
    for (genvar bank = 0; bank < 4; bank++) begin : gen_bank_pins
      assign enable[index][bank] = dut.gen_slice[index].u_slice.u_input_buffer.gen_bank[bank].u_sram.u_macro.ce_in;
    end
    for (genvar lane = 0; lane < 2; lane++) begin : gen_lane_pins
      assign enable[index][4 + lane] = dut.gen_slice[index].u_slice.u_back.gen_lane[lane].u_code_table.u_memory.u_macro.ce_in;
      assign enable[index][6 + 2 * lane] = dut.gen_slice[index].u_slice.u_back.gen_lane[lane].u_output_buffer.gen_half[0].u_memory.u_macro.ce_in;
      assign enable[index][7 + 2 * lane] = dut.gen_slice[index].u_slice.u_back.gen_lane[lane].u_output_buffer.gen_half[1].u_memory.u_macro.ce_in;
      assign enable[index][10 + lane] = dut.gen_slice[index].u_slice.gen_histogram[lane].u_histogram.u_file.u_macro.ren_in;
      assign enable[index][12 + lane] = dut.gen_slice[index].u_slice.gen_histogram[lane].u_histogram.u_file.u_macro.wen_in;
    end
  end

  function automatic string pin_name(int index, int pin);
    string prefix;
    prefix = $sformatf("gen_slice[%0d].u_slice.", index);
    if (pin < 4)
      return {prefix, $sformatf("u_input_buffer.gen_bank[%0d].u_sram.u_macro.ce_in", pin)};
    if (pin < 6)
      return {prefix, $sformatf("u_back.gen_lane[%0d].u_code_table.u_memory.u_macro.ce_in", pin - 4)};
    if (pin < 10)
      return {prefix, $sformatf("u_back.gen_lane[%0d].u_output_buffer.gen_half[%0d].u_memory.u_macro.ce_in", (pin - 6) / 2, pin % 2)};
    if (pin < 12)
      return {prefix, $sformatf("gen_histogram[%0d].u_histogram.u_file.u_macro.ren_in", pin - 10)};
    return {prefix, $sformatf("gen_histogram[%0d].u_histogram.u_file.u_macro.wen_in", pin - 12)};
  endfunction

  // macro clock pins in the same order, rclk of the histogram files at 10 and 11
  // and wclk at 12 and 13

  wire [ENABLES-1:0] clock [8];
  wire [31:0] rises [8][ENABLES];

  for (genvar index = 0; index < 8; index++) begin : gen_slice_clocks
    for (genvar bank = 0; bank < 4; bank++) begin : gen_bank_clocks
      assign clock[index][bank] = dut.gen_slice[index].u_slice.u_input_buffer.gen_bank[bank].u_sram.u_macro.clk;
    end
    for (genvar lane = 0; lane < 2; lane++) begin : gen_lane_clocks
      assign clock[index][4 + lane] = dut.gen_slice[index].u_slice.u_back.gen_lane[lane].u_code_table.u_memory.u_macro.clk;
      assign clock[index][6 + 2 * lane] = dut.gen_slice[index].u_slice.u_back.gen_lane[lane].u_output_buffer.gen_half[0].u_memory.u_macro.clk;
      assign clock[index][7 + 2 * lane] = dut.gen_slice[index].u_slice.u_back.gen_lane[lane].u_output_buffer.gen_half[1].u_memory.u_macro.clk;
      assign clock[index][10 + lane] = dut.gen_slice[index].u_slice.gen_histogram[lane].u_histogram.u_file.u_macro.rclk;
      assign clock[index][12 + lane] = dut.gen_slice[index].u_slice.gen_histogram[lane].u_histogram.u_file.u_macro.wclk;
    end
    for (genvar pin = 0; pin < ENABLES; pin++) begin : gen_pin_rises
      int count = 0;
      always @(posedge clock[index][pin])
        count++;
      assign rises[index][pin] = count;
    end
  end

  function automatic string clock_name(int index, int pin);
    string name;
    name = pin_name(index, pin);
    if (pin < 10)
      return {name.substr(0, name.len() - 7), ".clk"};
    return {name.substr(0, name.len() - 8), pin < 12 ? ".rclk" : ".wclk"};
  endfunction

  // results, one entry per check

  string names [$];
  bit failed [string];

  function automatic void check(string name, bit ok, string detail = "");
    if (!failed.exists(name)) begin
      names.push_back(name);
      failed[name] = 1'b0;
    end
    if (!ok && !failed[name]) begin
      failed[name] = 1'b1;
      $display("FAIL %s at cycle %0d %s", name, cycle, detail);
    end
  endfunction

  // enable watch, sampled mid-cycle
  // a pin at X or Z counts as asserted, because the macro would see it as high

  bit [7:0] quiet = '0;
  string window [8];
  bit [7:0] used = '0;
  int asserted [8];
  int active [8];
  int edges [8];
  int clocked [8];
  int seen [8][ENABLES];

  always @(negedge clk) begin
    for (int index = 0; index < 8; index++) begin
      if (enable[index] !== '0) begin
        used[index] = 1'b1;
        active[index]++;
      end
      if (quiet[index]) begin
        if (enable[index] !== '0)
          asserted[index]++;
        for (int pin = 0; pin < ENABLES; pin++) begin
          check($sformatf("%s, slice %0d pin %0d low", window[index], index, pin), enable[index][pin] === 1'b0,
                $sformatf("(%s is %b)", pin_name(index, pin), enable[index][pin]));
          check($sformatf("%s, slice %0d clock %0d still", window[index], index, pin), rises[index][pin] == seen[index][pin],
                $sformatf("(%0d edges on %s)", rises[index][pin] - seen[index][pin], clock_name(index, pin)));
          edges[index] += rises[index][pin] - seen[index][pin];
        end
      end
      for (int pin = 0; pin < ENABLES; pin++) begin
        clocked[index] += rises[index][pin] - seen[index][pin];
        seen[index][pin] = rises[index][pin];
      end
    end
  end

  // frames out

  int frames = 0;

  always @(posedge clk)
    if (m_enc_tvalid === 1'b1 && m_enc_tlast === 1'b1)
      frames <= frames + 1;

  // register access on the AXI4-Lite port, driven on falling clk edges

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(negedge clk);
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    waited = 0;
    do begin
      @(posedge axil_clk);
      waited++;
    end while (s_axil_awready !== 1'b1 && waited < 100);
    @(negedge clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    do begin
      @(posedge axil_clk);
      waited++;
    end while (s_axil_bvalid !== 1'b1 && waited < 200);
    check($sformatf("write of %h answered OKAY", address), s_axil_bvalid === 1'b1 && s_axil_bresp === 2'd0);
    @(negedge clk);
    s_axil_bready = 1'b0;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    int waited;
    @(negedge clk);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    waited = 0;
    do begin
      @(posedge axil_clk);
      waited++;
    end while (s_axil_arready !== 1'b1 && waited < 100);
    @(negedge clk);
    s_axil_arvalid = 1'b0;
    do begin
      @(posedge axil_clk);
      waited++;
    end while (s_axil_rvalid !== 1'b1 && waited < 200);
    value = (s_axil_rvalid === 1'b1) ? s_axil_rdata : 'x;
    @(negedge clk);
    s_axil_rready = 1'b0;
  endtask

  task automatic wait_status(input logic [31:0] mask, input string what);
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      read_register(ADDRESS_STATUS, status);
      tries++;
    end while ((status & mask) !== mask && tries < 2000);
    check(what, (status & mask) === mask, $sformatf("(STATUS %h)", status));
    $display("%s: STATUS %h at cycle %0d", what, status, cycle);
  endtask

  // one block on the literal stream, bytes from a small skewed alphabet

  task automatic send_block(input int length, input int seed);
    int position;
    int state;
    state = seed;
    position = 0;
    while (position < length) begin
      @(negedge clk);
      for (int b = 0; b < 32; b++) begin
        state = state * 1103515245 + 12345;
        s_lit_tdata[8 * b +: 8] = (position + b < length) ? 8'(((state >>> 16) & 255) % ((b % 3) * 20 + 11)) : 8'd0;
        s_lit_tkeep[b] = position + b < length;
      end
      s_lit_tlast = position + 32 >= length;
      s_lit_tvalid = 1'b1;
      do begin
        @(posedge clk);
      end while (s_lit_tready !== 1'b1);
      position += 32;
    end
    @(negedge clk);
    s_lit_tvalid = 1'b0;
    s_lit_tlast = 1'b0;
  endtask

  // sequence

  initial begin : main
    int passed;
    int failures;
    int waited;

    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;

    write_register(ADDRESS_CTRL, 32'h0000_00ff);
    wait_status(32'h0000_03ff, "engine idle after reset");

    // every slice idle
    for (int index = 0; index < 8; index++)
      window[index] = "idle engine";
    quiet = 8'hff;
    repeat (IDLE_CYCLES) @(negedge clk);
    quiet = 8'h00;
    for (int index = 0; index < 8; index++)
      $display("idle engine: slice %0d enables asserted in %0d of %0d cycles, %0d clock edges", index, asserted[index],
               IDLE_CYCLES, edges[index]);

    // slice 0 busy beside seven idle slices
    write_register(ADDRESS_CTRL, 32'h0000_0001);
    for (int index = 1; index < 8; index++) begin
      window[index] = "slice 0 busy";
      asserted[index] = 0;
      edges[index] = 0;
    end
    used = '0;
    active[0] = 0;
    clocked[0] = 0;
    quiet = 8'hfe;
    send_block(4096, 7);
    send_block(1500, 11);
    waited = 0;
    while (frames < 2 && waited < 60000) begin
      @(negedge clk);
      waited++;
    end
    check("two frames out", frames == 2, $sformatf("(%0d frames)", frames));
    check("slice 0 used its SRAMs", used[0]);
    check("slice 0 clocked its SRAMs", clocked[0] > 0);
    $display("slice 0 busy: slice 0 enables asserted in %0d cycles, %0d clock edges", active[0], clocked[0]);
    wait_status(32'h0000_0101, "slice 0 idle again");
    for (int index = 1; index < 8; index++)
      $display("slice 0 busy: slice %0d enables asserted in %0d cycles, %0d clock edges", index, asserted[index],
               edges[index]);

    // slice 0 idle again
    window[0] = "slice 0 idle again";
    asserted[0] = 0;
    edges[0] = 0;
    quiet = 8'hff;
    repeat (AFTER_CYCLES) @(negedge clk);
    quiet = 8'h00;
    $display("slice 0 idle again: enables asserted in %0d of %0d cycles, %0d clock edges", asserted[0], AFTER_CYCLES,
             edges[0]);

    passed = 0;
    failures = 0;
    foreach (names[k])
      if (failed[names[k]])
        failures++;
      else
        passed++;
    $display("%0d passed, %0d failed", passed, failures);
    if (failures != 0)
      $error("SRAM enable check failed");
    $finish;
  end

endmodule
