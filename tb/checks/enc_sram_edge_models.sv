`timescale 1ns/1ps

// Copies of the bench's SRAM models that also count clock edges. Their ports,
// behaviour and reports to the bench must stay those of tb/enc_sram_models.sv.

package enc_sram_edge_pkg;

  localparam int SRAMS = 96;
  localparam int KINDS = 4;

  // edges from power-up, while the core reset pin is low and until the reset has
  // reached every slice are not judged, because the gates are open in reset
  localparam longint POWER_UP = 16;
  localparam longint RESET_REACH = 16;

  longint edges [$];
  longint accesses [$];
  longint enabled [$];
  longint reset_edges [$];
  longint open_edges [$];
  longint first_spare [$];
  longint first_lost [$];
  longint first_open [$];
  longint last_edge [$];
  longint last_request [$];

  longint last_low = -1;
  longint reset_cycles = 0;
  longint last_cycle = 0;
  longint open_stamp = -1;
  bit reported = 1'b0;

  function automatic longint stamp_now();
    return longint'(($realtime - enc_tb_pkg::memory_origin_ns) / enc_tb_pkg::memory_period_ns);
  endfunction

  function automatic bit in_reset(longint stamp);
    return stamp < POWER_UP || (last_low >= 0 && stamp <= last_low + RESET_REACH);
  endfunction

  function automatic void add(int memory);
    while (edges.size() <= memory) begin
      edges.push_back(0);
      accesses.push_back(0);
      enabled.push_back(0);
      reset_edges.push_back(0);
      open_edges.push_back(0);
      first_spare.push_back(-1);
      first_lost.push_back(-1);
      first_open.push_back(-1);
      last_edge.push_back(-1);
      last_request.push_back(-1);
    end
  endfunction

  // reset pin and literal stream, watched by the first model for all
  function automatic void watch(longint stamp, logic reset_pin_n, logic literal_ready);
    last_cycle = stamp;
    if (reset_pin_n !== 1'b1) begin
      last_low = stamp;
      open_stamp = -1;
    end
    if (in_reset(stamp))
      reset_cycles++;
    else if (open_stamp < 0 && literal_ready === 1'b1)
      open_stamp = stamp;
  endfunction

  // enabled cycles, taken at the core clock edge and held mid-cycle against the
  // macro's edge, because the two edges of one time step come in either order
  function automatic void cycle_seen(int memory, logic request);
    longint stamp;
    stamp = stamp_now();
    if (request !== 1'b0 && !in_reset(stamp)) begin
      enabled[memory]++;
      last_request[memory] = stamp;
    end
  endfunction

  function automatic void cycle_closed(int memory);
    if (last_request[memory] >= 0 && last_edge[memory] != last_request[memory] && first_lost[memory] < 0)
      first_lost[memory] = last_request[memory];
    last_request[memory] = -1;
  endfunction

  // both pins of a register file rising in one cycle count as one edge
  function automatic void edge_seen(int memory, logic request);
    longint stamp;
    stamp = stamp_now();
    if (last_edge[memory] == stamp)
      return;
    last_edge[memory] = stamp;
    if (in_reset(stamp)) begin
      reset_edges[memory]++;
      return;
    end
    edges[memory]++;
    if (request !== 1'b0)
      accesses[memory]++;
    else if (first_spare[memory] < 0)
      first_spare[memory] = stamp;
    if (open_stamp >= 0) begin
      open_edges[memory]++;
      if (first_open[memory] < 0)
        first_open[memory] = stamp;
    end
  endfunction

  function automatic string kind_label(int kind);
    case (kind)
      enc_tb_pkg::MEMORY_INPUT: return "input";
      enc_tb_pkg::MEMORY_CODE_TABLE: return "table";
      enc_tb_pkg::MEMORY_OUTPUT: return "output";
      default: return "histogram";
    endcase
  endfunction

  function automatic void report();
    string test;
    int passed;
    int failed;
    int count [KINDS];
    longint kind_edges [KINDS];
    longint kind_accesses [KINDS];
    longint kind_enabled [KINDS];
    longint kind_reset [KINDS];
    longint kind_open [KINDS];
    longint judged;
    int kind;

    if (reported)
      return;
    reported = 1'b1;
    test = "workload";
    void'($value$plusargs("test=%s", test));
    judged = last_cycle + 1 - reset_cycles;
    passed = 0;
    failed = 0;

    $display("EDGES sram  slice  kind       edges     accesses  enabled   reset  after_open  name");
    foreach (edges[m]) begin
      kind = enc_tb_pkg::memory_kind[m];
      $display("EDGES %4d  %5d  %-9s  %8d  %8d  %8d  %6d  %10d  %s", m, enc_tb_pkg::memory_slice[m], kind_label(kind),
               edges[m], accesses[m], enabled[m], reset_edges[m], open_edges[m], enc_tb_pkg::memory_name[m]);
      count[kind]++;
      kind_edges[kind] += edges[m];
      kind_accesses[kind] += accesses[m];
      kind_enabled[kind] += enabled[m];
      kind_reset[kind] += reset_edges[m];
      kind_open[kind] += open_edges[m];
    end

    $display("EDGES kind       srams  edges      accesses   enabled    reset   after_open  cycles  edges per sram and cycle");
    for (int k = 0; k < KINDS; k++)
      $display("EDGES %-9s  %5d  %9d  %9d  %9d  %6d  %10d  %7d  %0.4f", kind_label(k), count[k], kind_edges[k],
               kind_accesses[k], kind_enabled[k], kind_reset[k], kind_open[k], judged,
               count[k] == 0 || judged <= 0 ? 0.0 : real'(kind_edges[k]) / count[k] / judged);
    $display("EDGES %0s: %0d cycles, %0d of them in reset and not judged, literal stream open from cycle %0d", test,
             last_cycle + 1, reset_cycles, open_stamp);

    if (edges.size() == SRAMS && enc_tb_pkg::memory_name.size() == SRAMS) begin
      passed++;
    end
    else begin
      failed++;
      $display("EDGES FAIL %0d SRAM models counted edges, expected %0d", edges.size(), SRAMS);
    end
    if (judged > 0) begin
      passed++;
    end
    else begin
      failed++;
      $display("EDGES FAIL no cycle out of reset");
    end
    if (test != "idle" || open_stamp >= 0) begin
      passed++;
    end
    else begin
      failed++;
      $display("EDGES FAIL the literal stream never opened");
    end

    foreach (edges[m]) begin
      if (edges[m] == accesses[m]) begin
        passed++;
      end
      else begin
        failed++;
        $display("EDGES FAIL %s: %0d clock edges for %0d accesses, first edge without access at cycle %0d",
                 enc_tb_pkg::memory_name[m], edges[m], accesses[m], first_spare[m]);
      end
      if (enabled[m] == accesses[m] && first_lost[m] < 0) begin
        passed++;
      end
      else begin
        failed++;
        $display("EDGES FAIL %s: enabled in %0d cycles, %0d accesses, first enabled cycle without an edge %0d",
                 enc_tb_pkg::memory_name[m], enabled[m], accesses[m], first_lost[m]);
      end
      if (test == "idle") begin
        if (open_edges[m] == 0) begin
          passed++;
        end
        else begin
          failed++;
          $display("EDGES FAIL %s: %0d clock edges in the idle engine, first at cycle %0d", enc_tb_pkg::memory_name[m],
                   open_edges[m], first_open[m]);
        end
      end
      if (test == "workload") begin
        if (accesses[m] > 0) begin
          passed++;
        end
        else begin
          failed++;
          $display("EDGES FAIL %s: no access at full load", enc_tb_pkg::memory_name[m]);
        end
      end
    end
    $display("EDGES %0d passed, %0d failed", passed, failed);
  endfunction

endpackage

module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [63:0] memory [0:255];
  int handle;

  initial begin
    handle = enc_tb_pkg::memory_register($sformatf("%m"), 1'b0);
    enc_sram_edge_pkg::add(handle);
  end

  always @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= memory[addr_in];
  end

  always @(posedge clk)
    if (ce_in)
      enc_tb_pkg::memory_enabled(handle);

  // edge counts
  always @(posedge clk)
    enc_sram_edge_pkg::edge_seen(handle, ce_in);

  always @(posedge enc_engine_tb.clk) begin
    if (handle == 0)
      enc_sram_edge_pkg::watch(enc_sram_edge_pkg::stamp_now(), enc_engine_tb.rst_n, enc_engine_tb.s_lit_tready);
    enc_sram_edge_pkg::cycle_seen(handle, ce_in);
  end

  always @(negedge enc_engine_tb.clk)
    enc_sram_edge_pkg::cycle_closed(handle);

  // the first final block prints the report for every model
  final
    enc_sram_edge_pkg::report();

endmodule

module fakeregfile_64x64 (
  input             rclk,
  input             ren_in,
  input      [5:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [5:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] memory [0:63];
  int handle;

  initial begin
    handle = enc_tb_pkg::memory_register($sformatf("%m"), 1'b1);
    enc_sram_edge_pkg::add(handle);
  end

  // read before write on a shared edge returns the old word
  always @(posedge rclk)
    if (ren_in)
      rdata_out <= memory[raddr_in];

  always @(posedge wclk)
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  always @(posedge rclk)
    if (ren_in)
      enc_tb_pkg::memory_enabled(handle);

  always @(posedge wclk)
    if (wen_in)
      enc_tb_pkg::memory_enabled(handle);

  // edge counts
  always @(posedge rclk or posedge wclk)
    enc_sram_edge_pkg::edge_seen(handle, ren_in | wen_in);

  always @(posedge enc_engine_tb.clk) begin
    if (handle == 0)
      enc_sram_edge_pkg::watch(enc_sram_edge_pkg::stamp_now(), enc_engine_tb.rst_n, enc_engine_tb.s_lit_tready);
    enc_sram_edge_pkg::cycle_seen(handle, ren_in | wen_in);
  end

  always @(negedge enc_engine_tb.clk)
    enc_sram_edge_pkg::cycle_closed(handle);

  final
    enc_sram_edge_pkg::report();

endmodule
