`timescale 1ns / 1ps

// behavioural slice for this bench only: the link rules of enc_slice, with
// raw frames, or a header alone for a block of one symbol
module enc_slice #(
  parameter LANES = 2,
  parameter SCAN_CHAINS = 30
) (
  input                        clk,
  input                        rst_n,
  input                        in_valid,
  input      [127:0]           in_data,
  input      [4:0]             in_bytes,
  input                        in_last,
  input      [1:0]             in_mode,
  input      [15:0]            in_seq,
  output logic                 in_credit,
  output logic                 out_valid,
  output logic [127:0]         out_data,
  output logic                 out_last,
  input                        out_credit,
  input      [2:0]             ctl_slice_id,
  output logic                 sts_idle,
  output logic                 sts_coder_valid,
  output logic [1:0]           sts_coder,
  output logic [11:0]          sts_build,
  input                        scan_en,
  input                        test_mode,
  input      [SCAN_CHAINS-1:0] scan_in,
  output     [SCAN_CHAINS-1:0] scan_out
);

  assign scan_out = scan_in;

  logic         reset_q;
  logic [7:0]   slot_byte [0:1][0:4095];
  int           slot_length [0:1];
  int           slot_mode [0:1];
  int           slot_seq [0:1];
  bit           slot_used [0:1];
  bit           slot_built [0:1];
  int           slot_ready_at [0:1];
  logic [127:0] frame_word [0:1][0:299];
  int           frame_length [0:1];
  int           queue_slot [0:1];
  int           queue_count;
  bit           filling;
  int           fill_slot;
  int           sent;
  int           credits;
  int           release_count [0:1];
  int           release_delay;
  int           cycle;
  int           delay_min;
  int           delay_max;
  int           errors;
  int           resets_seen;
  int           blocks_taken;

  initial begin
    errors = 0;
    resets_seen = 0;
    blocks_taken = 0;
    release_delay = 1;
    if (!$value$plusargs("slice_delay_min=%d", delay_min))
      delay_min = 20;
    if (!$value$plusargs("slice_delay_max=%d", delay_max))
      delay_max = 600;
  end

  task automatic error(input string message);
    errors++;
    $display("FAIL %0t slice %0d: %s", $time, ctl_slice_id, message);
  endtask

  task automatic build_frame(input int slot);
    int          length;
    int          lane_split;
    int          words_low;
    int          words_high;
    int          position;
    int          word;
    bit          single;
    logic [1:0]  coder;
    logic [127:0] header;
    begin
      length = slot_length[slot];
      single = 1'b1;
      for (position = 1; position < length; position++)
        if (slot_byte[slot][position] != slot_byte[slot][0])
          single = 1'b0;
      case (slot_mode[slot])
        1: coder = 2'd1;
        2: coder = 2'd2;
        default: coder = 2'd0;
      endcase
      header = 128'd0;
      header[15:0] = 16'(slot_seq[slot]);
      header[28:16] = 13'(length);
      header[39:36] = 4'(LANES);
      header[42:40] = ctl_slice_id;
      if (single) begin
        coder = 2'd3;
        header[33:32] = coder;
        header[55:48] = slot_byte[slot][0];
        header[127:112] = 16'd1;
        frame_word[slot][0] = header;
        frame_length[slot] = 1;
      end else begin
        lane_split = (length + 1) / 2;
        words_low = (lane_split + 15) / 16;
        words_high = (length - lane_split + 15) / 16;
        header[33:32] = coder;
        header[58:56] = 3'b011;
        header[76:64] = 13'(lane_split);
        header[92:80] = 13'(length - lane_split);
        header[127:112] = 16'(1 + words_low + words_high);
        frame_word[slot][0] = header;
        for (word = 1; word <= words_low + words_high; word++)
          frame_word[slot][word] = 128'd0;
        for (position = 0; position < lane_split; position++)
          frame_word[slot][1 + position / 16][8 * (position % 16) +: 8] = slot_byte[slot][position];
        for (position = lane_split; position < length; position++)
          frame_word[slot][1 + words_low + (position - lane_split) / 16][8 * ((position - lane_split) % 16) +: 8] = slot_byte[slot][position];
        frame_length[slot] = 1 + words_low + words_high;
      end
      slot_built[slot] = 1'b1;
      sts_coder_valid <= 1'b1;
      sts_coder <= coder;
      sts_build <= 12'((length * 7 + slot_seq[slot]) % 4096);
    end
  endtask

  always @(posedge clk) begin
    reset_q <= rst_n;
  end

  always @(posedge clk) begin
    cycle++;
    if (reset_q !== 1'b1) begin
      if (slot_used[0] || slot_used[1] || filling || credits != 0 || queue_count != 0 || sts_idle !== 1'b0 || cycle < 3)
        resets_seen++;
      slot_used[0] = 1'b0;
      slot_used[1] = 1'b0;
      slot_built[0] = 1'b0;
      slot_built[1] = 1'b0;
      queue_count = 0;
      filling = 1'b0;
      sent = 0;
      credits = 0;
      release_count[0] = 0;
      release_count[1] = 0;
      in_credit <= 1'b0;
      out_valid <= 1'b0;
      out_last <= 1'b0;
      out_data <= 128'd0;
      sts_idle <= 1'b0;
      sts_coder_valid <= 1'b0;
      sts_coder <= 2'd0;
      sts_build <= 12'd0;
    end else begin
      in_credit <= 1'b0;
      sts_coder_valid <= 1'b0;

      // input link
      if (in_valid) begin
        if (!filling) begin
          if (!slot_used[0])
            fill_slot = 0;
          else if (!slot_used[1])
            fill_slot = 1;
          else
            error("word arrived without a free input slot");
          filling = 1'b1;
          slot_used[fill_slot] = 1'b1;
          slot_built[fill_slot] = 1'b0;
          slot_length[fill_slot] = 0;
          slot_mode[fill_slot] = int'(in_mode);
          slot_seq[fill_slot] = int'(in_seq);
          blocks_taken++;
        end
        if (in_bytes == 5'd0 || in_bytes > 5'd16 || (in_bytes != 5'd16 && !in_last))
          error($sformatf("word with %0d bytes, last %0d", in_bytes, in_last));
        if (in_mode != slot_mode[fill_slot][1:0] || in_seq != slot_seq[fill_slot][15:0])
          error("mode or sequence number changed within a block");
        for (int position = 0; position < in_bytes; position++) begin
          if (slot_length[fill_slot] < 4096)
            slot_byte[fill_slot][slot_length[fill_slot]] = in_data[8 * position +: 8];
          slot_length[fill_slot]++;
        end
        if (slot_length[fill_slot] > 4096)
          error("block longer than 4,096 bytes");
        if (in_last) begin
          filling = 1'b0;
          slot_ready_at[fill_slot] = cycle + delay_min + ($urandom % (delay_max - delay_min + 1));
          queue_slot[queue_count] = fill_slot;
          queue_count++;
        end
      end

      // coding, in arrival order
      if (queue_count > 0 && !slot_built[queue_slot[0]] && cycle >= slot_ready_at[queue_slot[0]])
        build_frame(queue_slot[0]);
      else if (queue_count > 1 && slot_built[queue_slot[0]] && !slot_built[queue_slot[1]] && cycle >= slot_ready_at[queue_slot[1]])
        build_frame(queue_slot[1]);

      // a slot is freed release_delay cycles after the last word of its
      // frame has left, one slot a cycle
      if (release_count[0] > 1)
        release_count[0]--;
      if (release_count[1] > 1)
        release_count[1]--;
      if (release_count[0] == 1) begin
        release_count[0] = 0;
        slot_used[0] = 1'b0;
        in_credit <= 1'b1;
      end else if (release_count[1] == 1) begin
        release_count[1] = 0;
        slot_used[1] = 1'b0;
        in_credit <= 1'b1;
      end

      // output link
      if (out_credit) begin
        credits++;
        if (queue_count > 0 && slot_built[queue_slot[0]]) begin
          if (credits > frame_length[queue_slot[0]] - sent)
            error("more credits than words left in the frame");
        end else if (credits > 1) begin
          error("more than one credit before the header");
        end
      end
      if (queue_count > 0 && slot_built[queue_slot[0]] && credits > 0 && sent < frame_length[queue_slot[0]]) begin
        out_valid <= 1'b1;
        out_data <= frame_word[queue_slot[0]][sent];
        out_last <= (sent == frame_length[queue_slot[0]] - 1);
        sent++;
        credits--;
        if (sent == frame_length[queue_slot[0]]) begin
          if (credits != 0)
            error($sformatf("%0d credits left after the frame", credits));
          release_count[queue_slot[0]] = release_delay + 1;
          queue_slot[0] = queue_slot[1];
          queue_count--;
          sent = 0;
        end
      end else begin
        // the merge bus must ignore a slice that is not sending
        out_valid <= 1'b0;
        out_last <= 1'($urandom);
        out_data <= {$urandom, $urandom, $urandom, $urandom};
      end

      sts_idle <= !slot_used[0] && !slot_used[1] && !filling;
    end
  end

endmodule


module enc_engine_unit_tb;

  localparam SCAN_CHAINS = 30;
  localparam ENGINE_CHAINS = 13;
  localparam CHAINS = 8 * SCAN_CHAINS + ENGINE_CHAINS;

  logic clk = 1'b0;
  logic axil_clk = 1'b0;

  initial begin
    #1;
    forever begin
      clk = ~clk;
      #1;
    end
  end

  initial begin
    #1;
    forever begin
      axil_clk = ~axil_clk;
      #2;
    end
  end

  logic         rst_n = 1'b0;
  logic         axil_rst_n = 1'b0;
  logic [255:0] s_lit_tdata = 256'd0;
  logic [31:0]  s_lit_tkeep = 32'd0;
  logic         s_lit_tlast = 1'b0;
  logic         s_lit_tvalid = 1'b0;
  wire          s_lit_tready;
  wire  [255:0] m_enc_tdata;
  wire  [31:0]  m_enc_tkeep;
  wire          m_enc_tlast;
  wire          m_enc_tvalid;
  logic         m_enc_tready = 1'b0;
  logic [11:0]  s_axil_awaddr = 12'd0;
  logic         s_axil_awvalid = 1'b0;
  wire          s_axil_awready;
  logic [31:0]  s_axil_wdata = 32'd0;
  logic [3:0]   s_axil_wstrb = 4'd0;
  logic         s_axil_wvalid = 1'b0;
  wire          s_axil_wready;
  wire  [1:0]   s_axil_bresp;
  wire          s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [11:0]  s_axil_araddr = 12'd0;
  logic         s_axil_arvalid = 1'b0;
  wire          s_axil_arready;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;
  wire          s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  enc_engine #(
    .LANES         (2),
    .SCAN_CHAINS   (SCAN_CHAINS),
    .ENGINE_CHAINS (ENGINE_CHAINS)
  ) dut (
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
    .m_enc_tready   (m_enc_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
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
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int checks = 0;
  int failures = 0;

  task automatic fail(input string message);
    failures++;
    $display("FAIL %0t: %s", $time, message);
  endtask

  task automatic expect_equal(input string what, input longint seen, input longint wanted);
    checks++;
    if (seen != wanted)
      fail($sformatf("%s: %0d, expected %0d", what, seen, wanted));
  endtask

  // register mirror and dealing rule
  logic [7:0] mirror_mask = 8'hff;
  logic [1:0] mirror_mode = 2'd0;
  int         last_slice = 7;
  int         next_seq = 0;

  function automatic int next_slice(input logic [7:0] mask, input int previous);
    int step;
    begin
      next_slice = -1;
      for (step = 8; step >= 1; step--)
        if (mask[(previous + step) % 8])
          next_slice = (previous + step) % 8;
    end
  endfunction

  // expected blocks in order, with the bytes of all of them in one queue
  int         expect_length [$];
  int         expect_slice [$];
  int         expect_seq [$];
  int         expect_mode [$];
  logic [7:0] expect_byte [$];

  // the open block, as cut by the rule of the literal stream
  logic [7:0] open_byte [0:4095];
  int         open_length = 0;
  int         open_slice = 0;
  int         open_seq = 0;
  int         open_mode = 0;

  longint     blocks_in = 0;
  longint     bytes_in = 0;
  longint     frames_out = 0;
  longint     words_out = 0;
  longint     coder_count [4] = '{0, 0, 0, 0};
  int         build_max = 0;
  int         frames_checked = 0;
  int         seen_coder [4] = '{0, 0, 0, 0};
  int         seen_odd = 0;
  int         seen_cut = 0;
  int         seen_closing = 0;
  int         seen_ignored = 0;
  int         seen_resets = 0;

  task automatic close_block();
    begin
      expect_length.push_back(open_length);
      expect_slice.push_back(open_slice);
      expect_seq.push_back(open_seq);
      expect_mode.push_back(open_mode);
      for (int position = 0; position < open_length; position++)
        expect_byte.push_back(open_byte[position]);
      open_length = 0;
    end
  endtask

  task automatic take_beat(input logic [255:0] data, input logic [31:0] keep, input logic last);
    int count;
    begin
      count = 0;
      while (count < 32 && keep[count])
        count++;
      bytes_in += count;
      if (count == 0) begin
        if (last && open_length != 0) begin
          seen_closing++;
          close_block();
        end else begin
          seen_ignored++;
        end
      end else begin
        if (open_length == 0) begin
          open_slice = next_slice(mirror_mask, last_slice);
          checks++;
          if (open_slice < 0)
            fail("beat taken with the slice mask at zero");
          last_slice = open_slice;
          open_seq = next_seq;
          next_seq = (next_seq + 1) % 65536;
          open_mode = mirror_mode;
          blocks_in++;
        end
        for (int position = 0; position < count; position++) begin
          open_byte[open_length] = data[8 * position +: 8];
          open_length++;
        end
        if (!last && open_length == 4096)
          seen_cut++;
        if (last || open_length == 4096)
          close_block();
      end
    end
  endtask

  // monitors on rising edges see the values that the engine takes there
  // reset_at_edge is the core reset as the logic took it one edge earlier
  logic reset_at_edge = 1'b0;
  bit   reset_flush = 1'b0;
  int   last_accept = -10;
  int   cycle = 0;

  always @(posedge clk) begin
    cycle++;
    if (s_lit_tready === 1'b1) begin
      checks++;
      if (reset_at_edge !== 1'b1)
        fail("literal stream ready while the core reset is applied");
      if (!dut.literal_open)
        fail("literal stream ready before every slice reported idle");
    end
    if (s_lit_tvalid && s_lit_tready) begin
      checks++;
      if (cycle - last_accept < 2)
        fail("literal beats taken in consecutive cycles");
      last_accept = cycle;
      take_beat(s_lit_tdata, s_lit_tkeep, s_lit_tlast);
    end
    reset_at_edge = dut.core_rst_n;
  end

  // encoded stream sink
  int           back_pressure = 0;
  logic [127:0] frame_words [$];
  bit           hold_pending = 1'b0;
  logic [255:0] held_data;
  logic [31:0]  held_keep;
  logic         held_last;
  int           frame_end_cycle [$];

  task automatic check_frame();
    logic [127:0] header;
    int           length;
    int           lane_low;
    int           lane_high;
    int           words_low;
    int           coder;
    int           build;
    int           position;
    logic [7:0]   value;
    begin
      header = frame_words[0];
      frames_checked++;
      checks++;
      if (expect_length.size() == 0) begin
        fail("frame without a block");
        frame_words.delete();
      end else begin
        length = expect_length.pop_front();
        expect_equal("frame sequence number", header[15:0], expect_seq.pop_front());
        expect_equal("frame block length", header[28:16], length);
        expect_equal("frame slice", header[42:40], expect_slice.pop_front());
        expect_equal("frame lanes field", header[39:36], 2);
        expect_equal("frame length field", header[127:112], frame_words.size());
        coder = header[33:32];
        build = (length * 7 + header[15:0]) % 4096;
        if (build > build_max)
          build_max = build;
        coder_count[coder]++;
        seen_coder[coder]++;
        if (frame_words.size() % 2 == 1)
          seen_odd++;
        void'(expect_mode.pop_front());
        if (coder == 3) begin
          for (position = 0; position < length; position++) begin
            value = expect_byte.pop_front();
            checks++;
            if (value != header[55:48])
              fail("single-symbol frame for a block of several symbols");
          end
        end else begin
          lane_low = header[76:64];
          lane_high = header[92:80];
          words_low = (lane_low + 15) / 16;
          expect_equal("lane lengths", lane_low + lane_high, length);
          for (position = 0; position < length; position++) begin
            if (position < lane_low)
              value = frame_words[1 + position / 16][8 * (position % 16) +: 8];
            else
              value = frame_words[1 + words_low + (position - lane_low) / 16][8 * ((position - lane_low) % 16) +: 8];
            checks++;
            if (value != expect_byte.pop_front()) begin
              fail($sformatf("frame %0d byte %0d differs", frames_checked, position));
              position = length;
            end
          end
        end
        frame_words.delete();
      end
    end
  endtask

  always @(posedge clk) begin
    if (reset_flush) begin
      frame_words.delete();
      hold_pending = 1'b0;
    end else begin
      if (hold_pending) begin
        checks++;
        if (!m_enc_tvalid || m_enc_tdata !== held_data || m_enc_tkeep !== held_keep || m_enc_tlast !== held_last)
          fail("encoded stream changed while not ready");
      end
      hold_pending = m_enc_tvalid && !m_enc_tready;
      held_data = m_enc_tdata;
      held_keep = m_enc_tkeep;
      held_last = m_enc_tlast;
      if (m_enc_tvalid && m_enc_tready) begin
        checks++;
        if (m_enc_tkeep !== 32'hffffffff && !(m_enc_tkeep === 32'h0000ffff && m_enc_tlast))
          fail($sformatf("tkeep 0x%08x", m_enc_tkeep));
        if (m_enc_tkeep === 32'h0000ffff && m_enc_tdata[255:128] !== 128'd0)
          fail("upper half of a single-word beat not zero");
        frame_words.push_back(m_enc_tdata[127:0]);
        words_out++;
        if (m_enc_tkeep[31]) begin
          frame_words.push_back(m_enc_tdata[255:128]);
          words_out++;
        end
        if (m_enc_tlast) begin
          frames_out++;
          frame_end_cycle.push_back(cycle);
          check_frame();
        end
      end
    end
  end

  always @(negedge clk) begin
    m_enc_tready <= ($urandom % 100) >= back_pressure;
  end

  // at most one slice on the merge bus
  always @(negedge clk) begin
    int sending;
    sending = dut.gen_slice[0].u_slice.out_valid + dut.gen_slice[1].u_slice.out_valid
      + dut.gen_slice[2].u_slice.out_valid + dut.gen_slice[3].u_slice.out_valid
      + dut.gen_slice[4].u_slice.out_valid + dut.gen_slice[5].u_slice.out_valid
      + dut.gen_slice[6].u_slice.out_valid + dut.gen_slice[7].u_slice.out_valid;
    if (sending > 1) begin
      checks++;
      fail("two slices on the merge bus");
    end
  end

  // each slice clock runs for four edges before a block's first word is taken
  genvar watched;
  generate
    for (watched = 0; watched < 8; watched = watched + 1) begin : gen_watch
      bit       pulsed = 1'b0;
      bit [7:0] history = 8'd0;

      always @(posedge dut.gen_slice[watched].gclk) begin
        pulsed = 1'b1;
      end

      always @(negedge clk) begin
        history = {history[6:0], pulsed};
        pulsed = 1'b0;
        if (dut.gen_slice[watched].u_slice.in_valid === 1'b1 && !dut.gen_slice[watched].u_slice.filling) begin
          checks++;
          if (history[3:0] != 4'hf)
            fail($sformatf("slice %0d clock not running four cycles before a block", watched));
        end
        if (dut.slice_hold[watched] === 1'b1 && cycle > 20 && dut.gen_slice[watched].u_gate.enable_q !== 1'b1) begin
          checks++;
          fail($sformatf("slice %0d gate closed before the slice reported idle after reset", watched));
        end
      end
    end
  endgenerate

  // AXI4-Lite master, values change on falling edges
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    int cycles;
    bit taken;
    begin
      @(negedge axil_clk);
      s_axil_awaddr = address;
      s_axil_awvalid = 1'b1;
      s_axil_wdata = data;
      s_axil_wstrb = strobe;
      s_axil_wvalid = 1'b1;
      taken = 1'b0;
      cycles = 0;
      while (!taken && cycles < 500) begin
        taken = s_axil_awready && s_axil_wready;
        @(negedge axil_clk);
        cycles++;
      end
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_bready = 1'b1;
      cycles = 0;
      while (!s_axil_bvalid && cycles < 500) begin
        @(negedge axil_clk);
        cycles++;
      end
      checks++;
      if (!taken || !s_axil_bvalid || s_axil_bresp !== 2'd0)
        fail($sformatf("write to 0x%03x failed", address));
      @(negedge axil_clk);
      s_axil_bready = 1'b0;
    end
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data);
    int cycles;
    bit taken;
    begin
      @(negedge axil_clk);
      s_axil_araddr = address;
      s_axil_arvalid = 1'b1;
      taken = 1'b0;
      cycles = 0;
      while (!taken && cycles < 500) begin
        taken = s_axil_arready;
        @(negedge axil_clk);
        cycles++;
      end
      s_axil_arvalid = 1'b0;
      s_axil_rready = 1'b1;
      cycles = 0;
      while (!s_axil_rvalid && cycles < 500) begin
        @(negedge axil_clk);
        cycles++;
      end
      data = s_axil_rdata;
      checks++;
      if (!taken || !s_axil_rvalid || s_axil_rresp !== 2'd0)
        fail($sformatf("read of 0x%03x failed", address));
      @(negedge axil_clk);
      s_axil_rready = 1'b0;
    end
  endtask

  // the mirror changes first, because a beat held back by a zero mask is
  // taken as soon as the write reaches the register
  task automatic set_control(input logic [7:0] mask, input logic [1:0] mode);
    begin
      mirror_mask = mask;
      mirror_mode = mode;
      axil_write(12'h008, {22'd0, mode, mask}, 4'b0011);
    end
  endtask

  // literal stream source
  bit source_abort = 1'b0;
  int source_gap = 0;

  task automatic offer_beat(input logic [255:0] data, input logic [31:0] keep, input logic last);
    int cycles;
    begin
      if (!source_abort) begin
        while (($urandom % 100) < source_gap) begin
          s_lit_tvalid = 1'b0;
          @(negedge clk);
        end
        s_lit_tdata = data;
        s_lit_tkeep = keep;
        s_lit_tlast = last;
        s_lit_tvalid = 1'b1;
        cycles = 0;
        while (!s_lit_tready && !source_abort && cycles < 200000) begin
          @(negedge clk);
          cycles++;
        end
        if (cycles >= 200000)
          fail("literal beat never taken");
        @(negedge clk);
        s_lit_tvalid = 1'b0;
        s_lit_tkeep = 32'd0;
        s_lit_tlast = 1'b0;
      end
    end
  endtask

  // kind: 0 random bytes, 1 one symbol, 2 closed by an empty beat, 3 empty
  // beats scattered through it
  task automatic send_packet(input int length, input int kind);
    logic [255:0] data;
    logic [31:0]  keep;
    logic [7:0]   symbol;
    int           offset;
    int           count;
    begin
      symbol = 8'($urandom);
      offset = 0;
      if (length == 0)
        offer_beat(256'd0, 32'd0, 1'b1);
      while (offset < length && !source_abort) begin
        count = (length - offset > 32) ? 32 : length - offset;
        data = 256'd0;
        keep = 32'd0;
        for (int position = 0; position < count; position++) begin
          data[8 * position +: 8] = (kind == 1) ? symbol : 8'($urandom);
          keep[position] = 1'b1;
        end
        offset += count;
        if (kind == 3 && ($urandom % 4) == 0)
          offer_beat({8{$urandom}}, 32'd0, 1'b0);
        offer_beat(data, keep, (offset == length) && !(kind == 2 && count == 32));
      end
      if (kind == 2 && count == 32)
        offer_beat(256'd0, 32'd0, 1'b1);
    end
  endtask

  task automatic send_random_packets(input int packets, input int longest);
    int length;
    int kind;
    begin
      for (int packet = 0; packet < packets && !source_abort; packet++) begin
        kind = $urandom % 4;
        case ($urandom % 9)
          0: length = 4096;
          1: length = 32 * (1 + $urandom % 200);
          2: length = 1 + $urandom % 40;
          4: length = 32 * ($urandom % 120) + 1;
          3: length = 8192 + 32 * ($urandom % 3);
          default: length = 1 + $urandom % longest;
        endcase
        if (kind == 1)
          length = 1 + $urandom % 4096;
        if (($urandom % 30) == 0)
          length = 0;
        send_packet(length, kind);
      end
    end
  endtask

  task automatic wait_drained(input string when);
    int cycles;
    logic [31:0] status;
    begin
      cycles = 0;
      while ((expect_length.size() != 0 || open_length != 0) && cycles < 400000) begin
        @(negedge clk);
        cycles++;
      end
      checks++;
      if (cycles >= 400000)
        fail($sformatf("%0d frames missing %s", expect_length.size(), when));
      repeat (40) @(negedge clk);
      axil_read(12'h00c, status);
      expect_equal($sformatf("STATUS %s", when), status, 32'h3ff);
      $display("%0d frames checked %s", frames_checked, when);
    end
  endtask

  task automatic check_counters(input string when);
    logic [31:0] value;
    begin
      axil_read(12'h020, value);
      expect_equal($sformatf("BLOCKS_IN %s", when), value, blocks_in);
      axil_read(12'h024, value);
      expect_equal($sformatf("FRAMES_OUT %s", when), value, frames_out);
      axil_read(12'h028, value);
      expect_equal($sformatf("BYTES_IN %s", when), value, bytes_in);
      axil_read(12'h02c, value);
      expect_equal($sformatf("WORDS_OUT %s", when), value, words_out);
      axil_read(12'h030, value);
      expect_equal($sformatf("FRAMES_RAW %s", when), value, coder_count[0]);
      axil_read(12'h034, value);
      expect_equal($sformatf("FRAMES_HUFFMAN %s", when), value, coder_count[1]);
      axil_read(12'h038, value);
      expect_equal($sformatf("FRAMES_RANS %s", when), value, coder_count[2]);
      axil_read(12'h03c, value);
      expect_equal($sformatf("FRAMES_SINGLE %s", when), value, coder_count[3]);
      axil_read(12'h040, value);
      expect_equal($sformatf("BUILD_MAX %s", when), value, build_max);
    end
  endtask

  task automatic check_gates_closed(input string when);
    begin
      repeat (20) @(negedge clk);
      for (int slice = 0; slice < 8; slice++) begin
        checks++;
        case (slice)
          0: if (dut.gen_slice[0].u_gate.enable_q) fail($sformatf("slice 0 gate open %s", when));
          1: if (dut.gen_slice[1].u_gate.enable_q) fail($sformatf("slice 1 gate open %s", when));
          2: if (dut.gen_slice[2].u_gate.enable_q) fail($sformatf("slice 2 gate open %s", when));
          3: if (dut.gen_slice[3].u_gate.enable_q) fail($sformatf("slice 3 gate open %s", when));
          4: if (dut.gen_slice[4].u_gate.enable_q) fail($sformatf("slice 4 gate open %s", when));
          5: if (dut.gen_slice[5].u_gate.enable_q) fail($sformatf("slice 5 gate open %s", when));
          6: if (dut.gen_slice[6].u_gate.enable_q) fail($sformatf("slice 6 gate open %s", when));
          default: if (dut.gen_slice[7].u_gate.enable_q) fail($sformatf("slice 7 gate open %s", when));
        endcase
      end
    end
  endtask

  function automatic int slice_resets();
    slice_resets = dut.gen_slice[0].u_slice.resets_seen + dut.gen_slice[1].u_slice.resets_seen
      + dut.gen_slice[2].u_slice.resets_seen + dut.gen_slice[3].u_slice.resets_seen
      + dut.gen_slice[4].u_slice.resets_seen + dut.gen_slice[5].u_slice.resets_seen
      + dut.gen_slice[6].u_slice.resets_seen + dut.gen_slice[7].u_slice.resets_seen;
  endfunction

  function automatic int slice_errors();
    slice_errors = dut.gen_slice[0].u_slice.errors + dut.gen_slice[1].u_slice.errors
      + dut.gen_slice[2].u_slice.errors + dut.gen_slice[3].u_slice.errors
      + dut.gen_slice[4].u_slice.errors + dut.gen_slice[5].u_slice.errors
      + dut.gen_slice[6].u_slice.errors + dut.gen_slice[7].u_slice.errors;
  endfunction

  // core reset alone, then a beat in the first cycle after it ends
  task automatic core_reset(input int low_cycles);
    int resets_before;
    int gap;
    begin
      resets_before = slice_resets();
      @(negedge clk);
      #0.3;
      source_abort = 1'b1;
      rst_n = 1'b0;
      wait (dut.core_rst_n === 1'b0);
      @(posedge clk);
      @(negedge clk);
      checks++;
      if (m_enc_tvalid !== 1'b0)
        fail("encoded stream valid after the core reset took effect");
      reset_flush = 1'b1;
      expect_length.delete();
      expect_slice.delete();
      expect_seq.delete();
      expect_mode.delete();
      expect_byte.delete();
      open_length = 0;
      mirror_mask = 8'hff;
      mirror_mode = 2'd0;
      last_slice = 7;
      next_seq = 0;
      blocks_in = 0;
      bytes_in = 0;
      frames_out = 0;
      words_out = 0;
      coder_count = '{0, 0, 0, 0};
      build_max = 0;
      s_lit_tvalid = 1'b0;
      repeat (low_cycles) @(negedge clk);
      rst_n = 1'b1;
      wait (dut.core_rst_n === 1'b1);
      @(negedge clk);
      reset_flush = 1'b0;
      source_abort = 1'b0;
      gap = source_gap;
      source_gap = 0;
      send_packet(200, 0);
      source_gap = gap;
      checks++;
      if (slice_resets() < resets_before + 8)
        fail("a slice did not see the core reset");
      seen_resets++;
    end
  endtask

  task automatic set_slice_delay(input int shortest, input int longest);
    begin
      dut.gen_slice[0].u_slice.delay_min = shortest;
      dut.gen_slice[1].u_slice.delay_min = shortest;
      dut.gen_slice[2].u_slice.delay_min = shortest;
      dut.gen_slice[3].u_slice.delay_min = shortest;
      dut.gen_slice[4].u_slice.delay_min = shortest;
      dut.gen_slice[5].u_slice.delay_min = shortest;
      dut.gen_slice[6].u_slice.delay_min = shortest;
      dut.gen_slice[7].u_slice.delay_min = shortest;
      dut.gen_slice[0].u_slice.delay_max = longest;
      dut.gen_slice[1].u_slice.delay_max = longest;
      dut.gen_slice[2].u_slice.delay_max = longest;
      dut.gen_slice[3].u_slice.delay_max = longest;
      dut.gen_slice[4].u_slice.delay_max = longest;
      dut.gen_slice[5].u_slice.delay_max = longest;
      dut.gen_slice[6].u_slice.delay_max = longest;
      dut.gen_slice[7].u_slice.delay_max = longest;
    end
  endtask

  // a block queued behind one that waits for its slice keeps the mask
  // that was in CTRL when its first byte was taken
  task automatic test_queued_mask();
    begin
      source_gap = 0;
      back_pressure = 0;
      set_slice_delay(3000, 3000);
      set_control(8'h01, 2'd0);
      for (int block = 0; block < 4; block++)
        send_packet(32, 0);
      set_control(8'h02, 2'd0);
      send_packet(32, 0);
      set_slice_delay(20, 600);
      wait_drained("after a mask change behind a waiting block");
      set_control(8'hff, 2'd0);
    end
  endtask

  // slot credits pulsed by a slice between the engine reset and its own
  // reset are dropped, or a third block goes into a full slice
  // slices free a slot RELEASE_DELAY cycles after a frame, and the reset pin
  // falls 'offset' cycles after the last word of a frame
  localparam RELEASE_DELAY = 12;

  task automatic set_release_delay(input int cycles);
    begin
      dut.gen_slice[0].u_slice.release_delay = cycles;
      dut.gen_slice[1].u_slice.release_delay = cycles;
      dut.gen_slice[2].u_slice.release_delay = cycles;
      dut.gen_slice[3].u_slice.release_delay = cycles;
      dut.gen_slice[4].u_slice.release_delay = cycles;
      dut.gen_slice[5].u_slice.release_delay = cycles;
      dut.gen_slice[6].u_slice.release_delay = cycles;
      dut.gen_slice[7].u_slice.release_delay = cycles;
    end
  endtask

  task automatic test_credit_at_reset(input int offset);
    int watched_slice;
    begin
      source_gap = 0;
      back_pressure = 0;
      set_control(8'hff, 2'd0);
      set_release_delay(RELEASE_DELAY);
      fork
        send_random_packets(12, 2000);
        begin
          watched_slice = -1;
          while (watched_slice < 0) begin
            @(negedge clk);
            if (dut.gen_slice[0].u_slice.release_count[0] == RELEASE_DELAY + 1 || dut.gen_slice[0].u_slice.release_count[1] == RELEASE_DELAY + 1) watched_slice = 0;
            if (dut.gen_slice[1].u_slice.release_count[0] == RELEASE_DELAY + 1 || dut.gen_slice[1].u_slice.release_count[1] == RELEASE_DELAY + 1) watched_slice = 1;
            if (dut.gen_slice[2].u_slice.release_count[0] == RELEASE_DELAY + 1 || dut.gen_slice[2].u_slice.release_count[1] == RELEASE_DELAY + 1) watched_slice = 2;
            if (dut.gen_slice[3].u_slice.release_count[0] == RELEASE_DELAY + 1 || dut.gen_slice[3].u_slice.release_count[1] == RELEASE_DELAY + 1) watched_slice = 3;
            if (dut.gen_slice[4].u_slice.release_count[0] == RELEASE_DELAY + 1 || dut.gen_slice[4].u_slice.release_count[1] == RELEASE_DELAY + 1) watched_slice = 4;
            if (dut.gen_slice[5].u_slice.release_count[0] == RELEASE_DELAY + 1 || dut.gen_slice[5].u_slice.release_count[1] == RELEASE_DELAY + 1) watched_slice = 5;
            if (dut.gen_slice[6].u_slice.release_count[0] == RELEASE_DELAY + 1 || dut.gen_slice[6].u_slice.release_count[1] == RELEASE_DELAY + 1) watched_slice = 6;
            if (dut.gen_slice[7].u_slice.release_count[0] == RELEASE_DELAY + 1 || dut.gen_slice[7].u_slice.release_count[1] == RELEASE_DELAY + 1) watched_slice = 7;
          end
          source_abort = 1'b1;
          repeat (offset) @(negedge clk);
          core_reset_short();
        end
      join
      set_release_delay(1);
      wait_drained($sformatf("after a reset %0d cycles after a frame", offset));
      set_control(8'hff, 2'd0);
    end
  endtask

  // a short reset pulse, then three blocks for each slice alone while it is
  // slow, so that a slice holding an extra credit takes the third at once
  task automatic core_reset_short();
    begin
      reset_flush = 1'b1;
      #0.3;
      rst_n = 1'b0;
      @(negedge clk);
      rst_n = 1'b1;
      wait (dut.core_rst_n === 1'b0);
      @(posedge clk);
      @(negedge clk);
      expect_length.delete();
      expect_slice.delete();
      expect_seq.delete();
      expect_mode.delete();
      expect_byte.delete();
      open_length = 0;
      mirror_mask = 8'hff;
      mirror_mode = 2'd0;
      last_slice = 7;
      next_seq = 0;
      blocks_in = 0;
      bytes_in = 0;
      frames_out = 0;
      words_out = 0;
      coder_count = '{0, 0, 0, 0};
      build_max = 0;
      s_lit_tvalid = 1'b0;
      wait (dut.core_rst_n === 1'b1);
      @(negedge clk);
      reset_flush = 1'b0;
      source_abort = 1'b0;
      seen_resets++;
      set_slice_delay(1500, 1500);
      for (int slice = 0; slice < 8; slice++) begin
        set_control(8'h01 << slice, 2'd0);
        for (int block = 0; block < 3; block++)
          send_packet(32, 0);
      end
      repeat (200) @(negedge clk);
      set_slice_delay(20, 600);
    end
  endtask

  task automatic measure_throughput();
    int first;
    int last;
    int frames;
    begin
      source_gap = 0;
      back_pressure = 0;
      frame_end_cycle.delete();
      for (int block = 0; block < 40; block++)
        send_packet(4096, 0);
      wait_drained("after the full-rate run");
      frames = frame_end_cycle.size();
      first = frame_end_cycle[16];
      last = frame_end_cycle[frames - 1];
      $display("full-rate run: %0d frames of 257 words, %0d cycles per frame after the first 16",
        frames, (last - first) / (frames - 17));
      checks++;
      if ((last - first) / (frames - 17) > 300)
        fail("merger slower than 300 cycles per 257-word frame");
    end
  endtask

  initial begin
    if ($test$plusargs("trace")) begin
      $dumpfile("enc_engine_unit_tb.vcd");
      $dumpvars(0, enc_engine_unit_tb);
    end
  end

  // four-state: no unknown control output once both resets are released
  always @(negedge clk) begin
    if (reset_at_edge === 1'b1 && axil_rst_n === 1'b1 && cycle > 20) begin
      if ($isunknown({s_lit_tready, m_enc_tvalid, m_enc_tlast, m_enc_tkeep, s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid}))
        fail("unknown control output after reset");
    end
  end

  initial begin
    logic [31:0] value;
    int          taken_before;

    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    wait (dut.core_rst_n === 1'b1);

    // the first beat after power-up waits for the slices to report idle
    @(negedge clk);
    send_packet(100, 0);
    axil_read(12'h000, value);
    expect_equal("ID", value, 32'h454e4301);

    // mixed traffic with gaps and back-pressure
    source_gap = 30;
    back_pressure = 30;
    send_random_packets(40, 9000);
    wait_drained("after mixed traffic");
    check_counters("after mixed traffic");
    check_gates_closed("after mixed traffic");

    // coder modes and slice masks, some changed in mid-block
    for (int round = 0; round < 6; round++) begin
      set_control(8'($urandom) | 8'h01 << ($urandom % 8), 2'($urandom));
      send_random_packets(6, 5000);
      fork
        send_packet(3000, 0);
        begin
          wait (open_length > 0);
          set_control(8'($urandom) | 8'h80, 2'($urandom));
        end
      join
    end
    set_control(8'h24, 2'd1);
    send_random_packets(10, 4096);
    wait_drained("after mask and mode changes");
    check_counters("after mask and mode changes");

    // a disabled slice that still holds blocks finishes them in order
    set_control(8'hff, 2'd2);
    source_gap = 0;
    send_random_packets(12, 4096);
    set_control(8'h01, 2'd2);
    send_random_packets(4, 4096);
    wait_drained("after disabling slices with blocks");

    // with the mask at zero the literal stream is not ready
    set_control(8'h00, 2'd0);
    fork
      send_packet(64, 0);
      begin
        taken_before = blocks_in;
        repeat (300) @(negedge clk);
        expect_equal("blocks taken with the mask at zero", blocks_in, taken_before);
        set_control(8'h90, 2'd3);
      end
    join
    wait_drained("after the zero mask");
    check_counters("after the zero mask");

    // slow slices hold their frames and the merger waits for them
    set_control(8'hff, 2'd0);
    source_gap = 0;
    back_pressure = 70;
    send_random_packets(20, 4096);
    wait_drained("under back-pressure");
    back_pressure = 0;

    // core reset in mid-traffic, at several points of the block phases
    for (int round = 0; round < 5; round++) begin
      source_gap = 10;
      back_pressure = 20;
      fork
        send_random_packets(30, 6000);
        begin
          repeat (300 + $urandom % 3000) @(negedge clk);
          core_reset(2 + $urandom % 6);
        end
      join
      wait_drained($sformatf("after core reset %0d", round));
      check_counters($sformatf("after core reset %0d", round));
    end
    check_gates_closed("after the core resets");

    test_queued_mask();
    for (int offset = RELEASE_DELAY - 10; offset < RELEASE_DELAY - 1; offset++)
      test_credit_at_reset(offset);
    check_counters("after resets at slot releases");

    measure_throughput();
    check_counters("at the end");
    check_gates_closed("at the end");

    expect_equal("errors reported by the slices", 64'(slice_errors()), 0);
    $display("frames by coder %0d %0d %0d %0d, odd %0d of %0d; blocks cut at 4,096 bytes %0d, closed by an empty beat %0d; empty beats ignored %0d; core resets %0d",
      seen_coder[0], seen_coder[1], seen_coder[2], seen_coder[3], seen_odd, frames_checked, seen_cut, seen_closing, seen_ignored, seen_resets);
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0 || slice_errors() != 0)
      $fatal(1, "enc_engine_unit_tb failed");
    $finish;
  end

  initial begin
    #40000000;
    $fatal(1, "enc_engine_unit_tb timed out");
  end

endmodule
