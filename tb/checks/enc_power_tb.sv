`timescale 1ns/1ps

// runs the engine testbench and records switching activity of the design
// for a window of core clock cycles, then ends the run

module enc_power_tb;

  enc_engine_tb bench ();

  longint start_cycle = 4000;
  longint window_cycles = 4000;
  int frames_at_start;
  string activity_file = "activity.saif";
  bit progress = 1'b0;

  initial begin
    void'($value$plusargs("window_start=%d", start_cycle));
    void'($value$plusargs("window_cycles=%d", window_cycles));
    void'($value$plusargs("activity=%s", activity_file));
    progress = $test$plusargs("progress");

    wait (bench.cycle == start_cycle);
    frames_at_start = bench.frames_checked;
`ifdef POWER_DUMP
    $dumpfile(activity_file);
    $dumpvars(0, bench.dut);
`endif
    wait (bench.cycle == start_cycle + window_cycles);
    $display("WINDOW start %0d cycles %0d frames %0d failures %0d sent %0d",
             start_cycle, window_cycles, bench.frames_checked - frames_at_start,
             bench.failures, bench.sent_count);
`ifdef POWER_DUMP
    $dumpflush;
`endif
    $finish;
  end

  // frame progress for choosing the window
  always @(posedge bench.clk)
    if (progress && bench.cycle % 500 == 0)
      $display("PROGRESS cycle %0d frames %0d sent %0d", bench.cycle, bench.frames_checked, bench.sent_count);

endmodule
