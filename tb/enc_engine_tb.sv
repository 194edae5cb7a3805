`timescale 1ns/1ps

package enc_tb_pkg;

  localparam int LANES = 2;

  // SRAM enables, as the SRAM models report them

  localparam int MEMORY_INPUT = 0;
  localparam int MEMORY_CODE_TABLE = 1;
  localparam int MEMORY_OUTPUT = 2;
  localparam int MEMORY_HISTOGRAM = 3;

  real memory_origin_ns = 0.0;
  real memory_period_ns = 1.0;

  string memory_name [$];
  int memory_slice [$];
  int memory_kind [$];
  longint memory_first [$];
  longint memory_last [$];

  // runs of consecutive enabled cycles, in core clock cycles
  int run_memory [$];
  longint run_first [$];
  longint run_last [$];

  function automatic bit name_holds(string name, string part);
    for (int i = 0; i + part.len() <= name.len(); i++)
      if (name.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // The simulator may shorten a long instance name, so a 256x64 that is
  // neither an input buffer nor a code table counts as an output buffer. The
  // registration check in the bench catches a name that it misreads.
  function automatic int memory_register(string name, bit register_file);
    int slice;
    int kind;
    slice = -1;
    for (int i = 0; i + 12 <= name.len(); i++)
      if (name.substr(i, i + 9) == "gen_slice[" && name.substr(i + 11, i + 11) == "]")
        slice = name.substr(i + 10, i + 10).atoi();
    if (register_file)
      kind = MEMORY_HISTOGRAM;
    else if (name_holds(name, "u_input_buffer"))
      kind = MEMORY_INPUT;
    else if (name_holds(name, "u_code_table"))
      kind = MEMORY_CODE_TABLE;
    else
      kind = MEMORY_OUTPUT;
    memory_name.push_back(name);
    memory_slice.push_back(slice);
    memory_kind.push_back(kind);
    memory_first.push_back(-1);
    memory_last.push_back(-1);
    return memory_name.size() - 1;
  endfunction

  function automatic void close_run(int memory);
    if (memory_first[memory] >= 0) begin
      run_memory.push_back(memory);
      run_first.push_back(memory_first[memory]);
      run_last.push_back(memory_last[memory]);
    end
    memory_first[memory] = -1;
    memory_last[memory] = -1;
  endfunction

  function automatic void memory_enabled(int memory);
    longint stamp;
    stamp = longint'(($realtime - memory_origin_ns) / memory_period_ns);
    if (memory_first[memory] >= 0 && stamp == memory_last[memory] + 1) begin
      memory_last[memory] = stamp;
    end
    else if (memory_first[memory] < 0 || stamp != memory_last[memory]) begin
      close_run(memory);
      memory_first[memory] = stamp;
      memory_last[memory] = stamp;
    end
  endfunction

  function automatic string memory_kind_name(int kind);
    case (kind)
      MEMORY_INPUT: return "input buffer";
      MEMORY_CODE_TABLE: return "code table";
      MEMORY_OUTPUT: return "output buffer";
      default: return "histogram file";
    endcase
  endfunction

  class frame_decoder;

    logic [127:0] words [$];
    byte unsigned data [$];
    string error;

    int unsigned length;
    int unsigned coder;
    int unsigned symbol;
    int unsigned raw_flags;
    int unsigned frame_words;
    int unsigned lane_length [3];

    int unsigned code_length [256];
    int unsigned length_count [12];
    int unsigned first_code [12];
    int unsigned length_base [12];
    byte unsigned sorted_symbols [256];

    int unsigned frequency [256];
    int unsigned cumulative [256];
    byte unsigned slot_symbol [4096];

    function byte unsigned frame_byte(int unsigned position);
      logic [127:0] word;
      word = words[position >> 4];
      return word[8 * (position & 15) +: 8];
    endfunction

    function int unsigned frame_bit(int unsigned position, int unsigned index);
      byte unsigned value;
      value = frame_byte(position + (index >> 3));
      return (value >> (7 - (index & 7))) & 1;
    endfunction

    function int unsigned frame_triple(int unsigned position);
      return {8'd0, frame_byte(position + 2), frame_byte(position + 1), frame_byte(position)};
    endfunction

    function bit reject(string message);
      if (error == "")
        error = message;
      return 1'b0;
    endfunction

    function bit read_lengths();
      int unsigned kraft;
      int unsigned present;
      int unsigned next;
      int unsigned index;
      byte unsigned value;

      kraft = 0;
      present = 0;
      for (int bits = 0; bits < 12; bits++)
        length_count[bits] = 0;
      for (int s = 0; s < 256; s++) begin
        value = frame_byte(16 + s / 2);
        code_length[s] = (s % 2 == 1) ? value >> 4 : value & 15;
        if (code_length[s] > 11)
          return reject($sformatf("Huffman length %0d for symbol %0d", code_length[s], s));
        if (code_length[s] != 0) begin
          length_count[code_length[s]]++;
          kraft += 1 << (11 - code_length[s]);
          present++;
        end
      end
      if (present < 2)
        return reject($sformatf("Huffman table with %0d symbols", present));
      if (kraft != 2048)
        return reject($sformatf("Huffman lengths give a Kraft sum of %0d/2048", kraft));

      next = 0;
      index = 0;
      for (int bits = 1; bits < 12; bits++) begin
        if (bits > 1)
          next = (next + length_count[bits - 1]) << 1;
        first_code[bits] = next;
        length_base[bits] = index;
        for (int s = 0; s < 256; s++)
          if (code_length[s] == bits) begin
            sorted_symbols[index] = byte'(s);
            index++;
          end
      end
      return 1'b1;
    endfunction

    function bit decode_huffman(int unsigned position, int unsigned stream, int unsigned count);
      int unsigned bit_index;
      int unsigned code;
      int unsigned bits;
      bit found;

      bit_index = 0;
      for (int unsigned k = 0; k < count; k++) begin
        code = 0;
        bits = 0;
        found = 1'b0;
        while (!found) begin
          if (bit_index >= 8 * stream)
            return reject("Huffman stream ends inside a code");
          code = (code << 1) | frame_bit(position, bit_index);
          bit_index++;
          bits++;
          if (bits > 11)
            return reject("Huffman stream holds no valid code");
          if (length_count[bits] != 0 && code >= first_code[bits] && code - first_code[bits] < length_count[bits]) begin
            data.push_back(sorted_symbols[length_base[bits] + code - first_code[bits]]);
            found = 1'b1;
          end
        end
      end
      if ((bit_index + 7) / 8 != stream)
        return reject($sformatf("Huffman stream of %0d bytes holds %0d bits", stream, bit_index));
      for (; bit_index % 8 != 0; bit_index++)
        if (frame_bit(position, bit_index) != 0)
          return reject("Huffman stream padded with ones");
      return 1'b1;
    endfunction

    function bit read_frequencies();
      int unsigned total;
      int unsigned present;
      int unsigned packed_pair;

      for (int pair = 0; pair < 128; pair++) begin
        packed_pair = frame_triple(16 + 3 * pair);
        frequency[2 * pair] = packed_pair & 12'hfff;
        frequency[2 * pair + 1] = packed_pair >> 12;
      end
      total = 0;
      present = 0;
      for (int s = 0; s < 256; s++) begin
        cumulative[s] = total;
        if (frequency[s] != 0)
          present++;
        for (int unsigned slot = total; slot < total + frequency[s] && slot < 4096; slot++)
          slot_symbol[slot] = byte'(s);
        total += frequency[s];
      end
      if (total != 4096)
        return reject($sformatf("rANS frequencies sum to %0d", total));
      if (present < 2)
        return reject($sformatf("rANS table with %0d symbols", present));
      return 1'b1;
    endfunction

    function bit decode_rans(int unsigned position, int unsigned stream, int unsigned count);
      int unsigned state [4];
      int unsigned pointer;
      int unsigned x;
      int unsigned slot;
      byte unsigned s;

      if (count == 0) begin
        if (stream != 0)
          return reject("empty lane with a rANS stream");
        return 1'b1;
      end
      if (stream < 12)
        return reject($sformatf("rANS stream of %0d bytes", stream));
      for (int j = 0; j < 4; j++) begin
        state[j] = frame_triple(position + 3 * j);
        if (state[j] < 32'h10000)
          return reject($sformatf("flushed rANS state %0d is %h", j, state[j]));
      end
      pointer = 12;
      for (int unsigned i = 0; i < count; i++) begin
        x = state[i % 4];
        slot = x & 4095;
        s = slot_symbol[slot];
        x = frequency[s] * (x >> 12) + slot - cumulative[s];
        while (x < 32'h10000) begin
          if (pointer >= stream)
            return reject("rANS stream ends early");
          x = (x << 8) | frame_byte(position + pointer);
          pointer++;
        end
        state[i % 4] = x;
        data.push_back(s);
      end
      if (pointer != stream)
        return reject($sformatf("rANS stream has %0d bytes left over", stream - pointer));
      for (int j = 0; j < 4; j++)
        if (state[j] != 32'h10000)
          return reject($sformatf("rANS state %0d ends at %h", j, state[j]));
      return 1'b1;
    endfunction

    function bit decode();
      logic [127:0] header;
      int unsigned lane_bytes [LANES];
      int unsigned segment;
      int unsigned first;
      int unsigned last;
      int unsigned position;
      int unsigned stream;
      int unsigned padded;

      data.delete();
      error = "";
      if (words.size() == 0)
        return reject("empty frame");

      header = words[0];
      length = header[28:16];
      coder = header[33:32];
      symbol = header[55:48];
      raw_flags = header[58:56];
      lane_length[0] = header[76:64];
      lane_length[1] = header[92:80];
      lane_length[2] = header[108:96];
      frame_words = header[127:112];

      if (header[31:29] != 0 || header[35:34] != 0 || header[47:43] != 0 || header[63:59] != 0)
        return reject("reserved header bits are set");
      if (header[79:77] != 0 || header[95:93] != 0 || header[111:109] != 0)
        return reject("reserved lane length bits are set");
      if (header[39:36] != LANES)
        return reject($sformatf("header gives %0d lanes", header[39:36]));
      if (frame_words != words.size())
        return reject($sformatf("header gives %0d words, the frame has %0d", frame_words, words.size()));
      if (length == 0 || length > 4096)
        return reject($sformatf("block length %0d", length));
      for (int lane = LANES; lane < 3; lane++)
        if (lane_length[lane] != 0 || raw_flags[lane])
          return reject($sformatf("fields of absent lane %0d are set", lane));

      segment = (length + LANES - 1) / LANES;
      for (int lane = 0; lane < LANES; lane++) begin
        first = lane * segment;
        last = (lane + 1) * segment < length ? (lane + 1) * segment : length;
        lane_bytes[lane] = last > first ? last - first : 0;
      end

      if (coder == 3) begin
        if (raw_flags != 0 || lane_length[0] != 0 || lane_length[1] != 0)
          return reject("single-symbol frame with lane fields set");
        repeat (length)
          data.push_back(byte'(symbol));
        return 1'b1;
      end

      if (symbol != 0)
        return reject("symbol field set in a coded frame");
      if (coder == 0 && raw_flags != (1 << LANES) - 1)
        return reject($sformatf("raw frame with raw flags %0b", raw_flags));

      position = 16;
      if (coder == 1) begin
        if (words.size() < 9)
          return reject("Huffman frame shorter than its table");
        if (!read_lengths())
          return 1'b0;
        position += 128;
      end
      if (coder == 2) begin
        if (words.size() < 25)
          return reject("rANS frame shorter than its table");
        if (!read_frequencies())
          return 1'b0;
        position += 384;
      end

      for (int lane = 0; lane < LANES; lane++) begin
        stream = lane_length[lane];
        padded = (stream + 15) / 16 * 16;
        if (position + padded > 16 * words.size())
          return reject($sformatf("lane %0d runs past the end of the frame", lane));
        if (raw_flags[lane]) begin
          if (stream != lane_bytes[lane])
            return reject($sformatf("raw lane %0d holds %0d bytes, expected %0d", lane, stream, lane_bytes[lane]));
          for (int unsigned i = 0; i < stream; i++)
            data.push_back(frame_byte(position + i));
        end
        else if (stream > 2048) begin
          return reject($sformatf("coded lane %0d is %0d bytes long", lane, stream));
        end
        else if (coder == 1) begin
          if (!decode_huffman(position, stream, lane_bytes[lane]))
            return 1'b0;
        end
        else if (!decode_rans(position, stream, lane_bytes[lane])) begin
          return 1'b0;
        end
        for (int unsigned i = stream; i < padded; i++)
          if (frame_byte(position + i) != 0)
            return reject($sformatf("lane %0d padding is not zero", lane));
        position += padded;
      end
      if (position != 16 * words.size())
        return reject("frame is longer than its lanes");
      return 1'b1;
    endfunction

  endclass

endpackage

module enc_engine_tb;

  import enc_tb_pkg::*;

  localparam int SCAN_WIDTH = 8 * 30 + 13;
  localparam int MAX_BYTES = 1 << 18;
  localparam int MAX_BLOCKS = 512;
  localparam int MAX_WORDS = 1 << 15;
  localparam int MAX_SENT = 2048;
  localparam int MAX_REQUESTS = 4096;
  localparam int INITIAL_RESET = 16;
  localparam int STALL_LIMIT = 30000;
  localparam int TWO_SLICE_BLOCKS = 10;
  localparam int ONE_SLICE_BLOCKS = 5;
  localparam int COUNT_SLACK = 16;
  localparam int BUILD_LIMIT = 2000;
  localparam real CYCLES_PER_BLOCK_LIMIT = 512.0;
  localparam int SLICES = 8;

  // a slice counts a 4 KiB block in 4,096 / LANES cycles and builds its code
  // in at most 2,048, so fed at full rate it ends a frame every 4,096 cycles
  localparam int SLICE_PERIOD_LIMIT = 4096 / LANES + 2048;

  // the merger passes one frame at a time, so a frame that holds the encoded
  // stream longer than the engine's budget per block breaks the full rate alone
  localparam int DRAIN_LIMIT = 512;

  // cycles from the core reset pin falling until every slice has taken the reset
  localparam int RESET_REACH = 16;
  localparam longint NEVER = 64'h0fff_ffff_ffff_ffff;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONFIG = 12'h004;
  localparam logic [11:0] ADDRESS_CTRL = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00c;
  localparam logic [11:0] ADDRESS_COUNT_CLEAR = 12'h010;
  localparam logic [11:0] ADDRESS_BLOCKS_IN = 12'h020;
  localparam logic [11:0] ADDRESS_FRAMES_OUT = 12'h024;
  localparam logic [11:0] ADDRESS_BYTES_IN = 12'h028;
  localparam logic [11:0] ADDRESS_WORDS_OUT = 12'h02c;
  localparam logic [11:0] ADDRESS_FRAMES_RAW = 12'h030;
  localparam logic [11:0] ADDRESS_BUILD_MAX = 12'h040;
  localparam logic [11:0] ADDRESS_KEEP_ERRORS = 12'h044;

  localparam logic [31:0] ID_VALUE = 32'h454e4301;
  localparam logic [31:0] CONFIG_VALUE = 32'h00000028;
  localparam logic [31:0] STATUS_IDLE = 32'h000003ff;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  // clocks

  real period_ns = 0.943;
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  longint cycle = 0;
  longint axil_cycle = 0;

  initial begin
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    memory_origin_ns = (period_ps - high_ps) / 1000.0;
    memory_period_ns = period_ps / 1000.0;
    forever begin
      #((period_ps - high_ps) / 1000.0);
      clk = 1'b1;
      axil_clk = !axil_clk;
      #(high_ps / 1000.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge axil_clk)
    axil_cycle <= axil_cycle + 1;

  // device under test

  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;
  logic [255:0] s_lit_tdata = '0;
  logic [31:0] s_lit_tkeep = '0;
  logic s_lit_tlast = 1'b0;
  logic s_lit_tvalid = 1'b0;
  wire s_lit_tready;
  wire [255:0] m_enc_tdata;
  wire [31:0] m_enc_tkeep;
  wire m_enc_tlast;
  wire m_enc_tvalid;
  logic m_enc_tready = 1'b0;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_WIDTH-1:0] scan_in = '0;
  wire [SCAN_WIDTH-1:0] scan_out;

  enc_engine dut (
    .clk(clk),
    .axil_clk(axil_clk),
    .rst_n(rst_n),
    .axil_rst_n(axil_rst_n),
    .s_lit_tdata(s_lit_tdata),
    .s_lit_tkeep(s_lit_tkeep),
    .s_lit_tlast(s_lit_tlast),
    .s_lit_tvalid(s_lit_tvalid),
    .s_lit_tready(s_lit_tready),
    .m_enc_tdata(m_enc_tdata),
    .m_enc_tkeep(m_enc_tkeep),
    .m_enc_tlast(m_enc_tlast),
    .m_enc_tvalid(m_enc_tvalid),
    .m_enc_tready(m_enc_tready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // reporting

  string test_name = "workload";
  int failures = 0;
  int frames_checked = 0;
  int window_blocks = 0;
  bit finished = 1'b0;
  longint cycle_limit = 200000;
  longint last_progress = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 25)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      $display("%s: %0d frames checked, %0d started during a CTRL write, %0d cycles", test_name, frames_checked, window_blocks, cycle);
      if (ready_mode == 0 && frames_checked != 0)
        $display("%s: longest frame drain %0d cycles", test_name, longest_drain);
      if (failures == 0) begin
        $display("BENCH PASS");
        $finish;
      end else begin
        // a failed run also ends with a non-zero exit code
        $display("BENCH FAIL %0d checks failed", failures);
        $fatal(1, "bench failed");
      end
    end
  endtask

  task automatic abort(string message);
    fail(message);
    finish_run();
  endtask

  logic [31:0] random_state = 32'h2545f491;

  function automatic int unsigned random_below(int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return limit == 0 ? 0 : random_state % limit;
  endfunction

  // test cases

  logic [7:0] case_bytes [0:MAX_BYTES-1];
  logic [127:0] case_frames [0:MAX_WORDS-1];
  logic [31:0] index_file [0:MAX_BLOCKS-1];
  int case_count = 0;
  int loaded_bytes = 0;
  int loaded_words = 0;
  string case_set [MAX_BLOCKS];
  int case_number [MAX_BLOCKS];
  int case_length [MAX_BLOCKS];
  int case_mode [MAX_BLOCKS];
  int case_byte_offset [MAX_BLOCKS];
  int case_frame_offset [MAX_BLOCKS];
  int case_frame_words [MAX_BLOCKS];
  int case_coder [MAX_BLOCKS];
  int case_variant [MAX_BLOCKS][4];

  frame_decoder decoder;

  task automatic load_set(string name);
    int first;
    int c;
    first = case_count;
    for (int i = 0; i < MAX_BLOCKS; i++)
      index_file[i] = 32'hffffffff;
    $readmemh({"tests/cases/", name, ".index.hex"}, index_file);
    $readmemh({"tests/cases/", name, ".blocks.hex"}, case_bytes, loaded_bytes);
    $readmemh({"tests/cases/", name, ".frames.hex"}, case_frames, loaded_words);
    for (int i = 0; i < MAX_BLOCKS && index_file[i] !== 32'hffffffff; i++) begin
      c = case_count;
      case_set[c] = name;
      case_number[c] = i;
      case_length[c] = int'(index_file[i][12:0]);
      case_mode[c] = int'(index_file[i][14:13]);
      case_frame_words[c] = int'(index_file[i][31:16]);
      case_byte_offset[c] = loaded_bytes;
      case_frame_offset[c] = loaded_words;
      case_coder[c] = int'(case_frames[loaded_words][33:32]);
      loaded_bytes += case_length[c];
      loaded_words += case_frame_words[c];
      if (loaded_bytes > MAX_BYTES || loaded_words > MAX_WORDS || case_count + 1 >= MAX_BLOCKS)
        abort($sformatf("test set %s is larger than the bench arrays", name));
      case_count++;
    end
    if (case_count == first)
      abort($sformatf("no blocks in tests/cases/%s.index.hex", name));
    $display("%s: %0d blocks loaded", name, case_count - first);
  endtask

  function automatic bit same_bytes(int a, int b);
    if (case_length[a] != case_length[b])
      return 1'b0;
    for (int i = 0; i < case_length[a]; i++)
      if (case_bytes[case_byte_offset[a] + i] !== case_bytes[case_byte_offset[b] + i])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void add_variant(int c, int d);
    int forced;
    if (case_coder[d] == 3) begin
      for (int mode = 0; mode < 4; mode++)
        if (case_variant[c][mode] < 0)
          case_variant[c][mode] = d;
      return;
    end
    if (case_variant[c][case_mode[d]] < 0)
      case_variant[c][case_mode[d]] = d;
    // an auto frame is also the frame of the coder it chose
    if (case_mode[d] == 0) begin
      forced = case_coder[d] == 0 ? 3 : case_coder[d];
      if (case_variant[c][forced] < 0)
        case_variant[c][forced] = d;
    end
  endfunction

  function automatic void check_cases();
    logic [127:0] header;
    for (int c = 0; c < case_count; c++) begin
      header = case_frames[case_frame_offset[c]];
      if (header[28:16] != case_length[c] || header[127:112] != case_frame_words[c] || header[15:0] != 0 || header[42:40] != 0)
        fail($sformatf("%s block %0d: expected frame header %h does not match the index", case_set[c], case_number[c], header));
      decoder.words.delete();
      for (int w = 0; w < case_frame_words[c]; w++)
        decoder.words.push_back(case_frames[case_frame_offset[c] + w]);
      if (!decoder.decode())
        fail($sformatf("%s block %0d: expected frame does not decode: %s", case_set[c], case_number[c], decoder.error));
      else if (!decoded_equals(c))
        fail($sformatf("%s block %0d: expected frame decodes to other bytes", case_set[c], case_number[c]));
    end
    for (int c = 0; c < case_count; c++) begin
      for (int mode = 0; mode < 4; mode++)
        case_variant[c][mode] = -1;
      add_variant(c, c);
      for (int d = 0; d < case_count; d++)
        if (d != c && same_bytes(c, d))
          add_variant(c, d);
    end
  endfunction

  function automatic bit decoded_equals(int c);
    if (decoder.data.size() != case_length[c])
      return 1'b0;
    for (int i = 0; i < case_length[c]; i++)
      if (decoder.data[i] !== case_bytes[case_byte_offset[c] + i])
        return 1'b0;
    return 1'b1;
  endfunction

  // scoreboard state

  typedef struct {
    logic [255:0] data;
    logic [31:0] keep;
    logic last;
    int block;
    bit first;
    bit block_end;
    int bytes;
    bit malformed;
  } beat_t;

  beat_t beat_queue [$];
  int pending_first_beats = 0;

  int sent_count = 0;
  int sent_case [MAX_SENT];
  int sent_sequence [MAX_SENT];
  longint sent_first_stamp [MAX_SENT];
  longint sent_last_stamp [MAX_SENT];
  longint sent_frame_stamp [MAX_SENT];
  int sent_coder [MAX_SENT];
  int sent_slice [MAX_SENT];
  logic [SLICES:0] sent_possible [MAX_SENT];
  logic [SLICES:0] dispatch_possible = 1 << SLICES;
  int expected_queue [$];
  int next_sequence = 0;
  int previous_slice = -1;

  logic [127:0] rx_words [$];
  longint frame_end_stamps [$];

  longint literal_log_stamp [$];
  int literal_log_bytes [$];
  bit literal_log_malformed [$];
  longint encoded_log_stamp [$];
  int encoded_log_words [$];

  longint model_blocks = 0;
  longint model_bytes = 0;
  longint model_frames = 0;
  longint model_words = 0;
  longint model_coder [4] = '{0, 0, 0, 0};
  longint model_keep_errors = 0;
  bit model_built = 1'b0;

  // CTRL writes: a block started before the address handshake uses the
  // old value, one started once bvalid is seen uses the new value
  logic [9:0] history_old [$];
  logic [9:0] history_new [$];
  longint history_address [$];
  longint history_response [$];
  int history_resolved [$];
  logic [9:0] ctrl_latest = 10'h0ff;
  logic [9:0] ctrl_committed = 10'h0ff;
  longint ctrl_committed_stamp = 0;
  int ctrl_writes_open = 0;

  // reset schedule and state

  longint core_fall_at = NEVER;
  longint core_rise_at = INITIAL_RESET;
  longint core_fall = 0;
  longint core_rise = NEVER;
  longint core_fall_stamps [$];
  int core_reset_count = 0;
  bit core_pin = 1'b0;
  longint literal_open_stamp = NEVER;

  // from each core reset until the literal stream opens after it
  longint reset_settle_first [$];
  longint reset_settle_last [$];

  longint axil_fall_at = NEVER;
  longint axil_rise_at = INITIAL_RESET;
  longint axil_fall_edge = 0;
  longint axil_rise_edge = NEVER;
  bit axil_pin = 1'b0;

  function automatic void clear_model();
    model_blocks = 0;
    model_bytes = 0;
    model_frames = 0;
    model_words = 0;
    for (int coder = 0; coder < 4; coder++)
      model_coder[coder] = 0;
    model_keep_errors = 0;
    model_built = 1'b0;
  endfunction

  function automatic void reset_scoreboard();
    expected_queue.delete();
    rx_words.delete();
    next_sequence = 0;
    previous_slice = -1;
    dispatch_possible = 1 << SLICES;
    history_old.delete();
    history_new.delete();
    history_address.delete();
    history_response.delete();
    history_resolved.delete();
    ctrl_latest = 10'h0ff;
    ctrl_committed = 10'h0ff;
    literal_open_stamp = NEVER;
    clear_model();
  endfunction

  function automatic int next_slice(int previous, logic [7:0] mask);
    int candidate;
    for (int offset = 1; offset <= 8; offset++) begin
      candidate = previous < 0 ? offset - 1 : (previous + offset) % 8;
      if (mask[candidate])
        return candidate;
    end
    return -1;
  endfunction

  // literal stream

  int gap_percent = 0;
  int gap_limit = 0;
  int gap_left = 0;
  int pause_next = 0;
  longint last_literal_take = -2;

  function automatic int open_block(int c);
    int id;
    id = sent_count;
    if (id >= MAX_SENT)
      $fatal(1, "too many blocks for the bench arrays");
    sent_count++;
    sent_case[id] = c;
    sent_sequence[id] = -1;
    sent_first_stamp[id] = NEVER;
    sent_last_stamp[id] = NEVER;
    sent_frame_stamp[id] = NEVER;
    sent_coder[id] = -1;
    sent_slice[id] = -1;
    sent_possible[id] = '0;
    return id;
  endfunction

  function automatic void enqueue_block(int c, bit continue_packet = 1'b0, bit zero_keep_end = 1'b0);
    beat_t beat;
    int id;
    int count;
    int base;
    id = open_block(c);
    base = case_byte_offset[c];
    for (int start = 0; start < case_length[c]; start += 32) begin
      count = case_length[c] - start < 32 ? case_length[c] - start : 32;
      beat.data = '0;
      for (int b = 0; b < count; b++)
        beat.data[8 * b +: 8] = case_bytes[base + start + b];
      beat.keep = count == 32 ? 32'hffffffff : (32'h1 << count) - 1;
      beat.block = id;
      beat.first = start == 0;
      beat.bytes = count;
      beat.malformed = 1'b0;
      beat.block_end = start + 32 >= case_length[c] && !(zero_keep_end && case_length[c] < 4096);
      beat.last = beat.block_end && !continue_packet;
      beat_queue.push_back(beat);
    end
    pending_first_beats++;
    if (zero_keep_end) begin
      beat.data = '0;
      beat.keep = '0;
      beat.bytes = 0;
      beat.first = 1'b0;
      beat.last = 1'b1;
      beat.block = case_length[c] < 4096 ? id : -1;
      beat.block_end = case_length[c] < 4096;
      beat_queue.push_back(beat);
    end
  endfunction

  function automatic void enqueue_empty_end();
    beat_t beat;
    beat.data = '0;
    beat.keep = '0;
    beat.bytes = 0;
    beat.first = 1'b0;
    beat.last = 1'b1;
    beat.block = -1;
    beat.block_end = 1'b0;
    beat.malformed = 1'b0;
    beat_queue.push_back(beat);
  endfunction

  // beat groups of the keep set, each of whole blocks

  localparam int MAX_BEATS = 4096;

  logic [295:0] beat_lines [0:MAX_BEATS-1];
  int group_first [$];
  int group_end [$];
  int next_keep_case = 0;

  task automatic load_beats(string name);
    int start;
    for (int i = 0; i < MAX_BEATS; i++)
      beat_lines[i] = '1;
    $readmemh({"tests/cases/", name, ".beats.hex"}, beat_lines);
    start = 0;
    for (int i = 0; i < MAX_BEATS && beat_lines[i][295:288] !== 8'hff; i++)
      if (beat_lines[i][289]) begin
        group_first.push_back(start);
        group_end.push_back(i + 1);
        start = i + 1;
      end
    if (group_first.size() == 0)
      abort($sformatf("no beat groups in tests/cases/%s.beats.hex", name));
    $display("%s: %0d beats in %0d groups loaded", name, start, group_first.size());
  endtask

  // the last beat of a packet keeps a run of ones from bit 0, every other beat all 32 bytes
  function automatic bit keep_malformed(logic [31:0] keep, logic last);
    if (keep == 0)
      return 1'b0;
    if (last)
      return {1'b0, keep} != (33'h1 << $countones(keep)) - 1;
    return keep != 32'hffffffff;
  endfunction

  // the bench forms the blocks from the beats itself and holds each against the set
  function automatic void enqueue_group(int group);
    beat_t beat;
    logic [7:0] words [$];
    int id;
    int length;
    int beats;
    int c;
    id = -1;
    length = 0;
    beats = 0;
    for (int i = group_first[group]; i < group_end[group]; i++) begin
      beat.data = beat_lines[i][255:0];
      beat.keep = beat_lines[i][287:256];
      beat.last = beat_lines[i][288];
      beat.bytes = $countones(beat.keep);
      beat.malformed = keep_malformed(beat.keep, beat.last);
      beat.first = 1'b0;
      beat.block_end = 1'b0;
      if (beat.keep != 0) begin
        if (id < 0) begin
          id = open_block(next_keep_case);
          beat.first = 1'b1;
          pending_first_beats++;
        end
        for (int b = 0; b < 16; b++)
          words.push_back(beat.data[8 * b +: 8]);
        if (beat.keep[31:16] != 0)
          for (int b = 16; b < 32; b++)
            words.push_back(beat.data[8 * b +: 8]);
        length += beat.bytes;
        beats++;
      end
      beat.block = id;
      if (id >= 0 && (beat.last || beats == 128)) begin
        beat.block_end = 1'b1;
        c = next_keep_case++;
        if (c >= case_count || case_set[c] != "keep" || case_length[c] != length)
          fail($sformatf("beat group %0d: block of %0d bytes, where the set has no such block", group, length));
        else
          for (int b = 0; b < length; b++)
            if (case_bytes[case_byte_offset[c] + b] !== words[b]) begin
              fail($sformatf("beat group %0d: byte %0d of keep block %0d differs from the set", group, b, case_number[c]));
              break;
            end
        id = -1;
        length = 0;
        beats = 0;
        words.delete();
      end
      beat_queue.push_back(beat);
    end
    if (id >= 0)
      fail($sformatf("beat group %0d ends inside a block", group));
  endfunction

  function automatic void accept_beat(beat_t beat, longint stamp);
    model_bytes += beat.bytes;
    model_keep_errors += beat.malformed;
    literal_log_stamp.push_back(stamp);
    literal_log_bytes.push_back(beat.bytes);
    literal_log_malformed.push_back(beat.malformed);
    last_progress = stamp;
    if (beat.first) begin
      pending_first_beats--;
      sent_first_stamp[beat.block] = stamp;
      sent_sequence[beat.block] = next_sequence;
      sent_possible[beat.block] = possible_slices(stamp);
      next_sequence = (next_sequence + 1) % 65536;
      expected_queue.push_back(beat.block);
      model_blocks++;
    end
    if (beat.block_end)
      sent_last_stamp[beat.block] = stamp;
  endfunction

  always @(posedge clk) begin : literal_driver
    longint stamp;
    bit taken;
    beat_t beat;
    stamp = cycle;
    taken = s_lit_tvalid && s_lit_tready === 1'b1;
    if (taken && beat_queue[0].first && ctrl_writes_open == 0 && ctrl_committed[7:0] == 0 && stamp > ctrl_committed_stamp)
      fail("s_lit_tready is high for a new block while the slice mask is zero");

    if (taken) begin
      beat = beat_queue.pop_front();
      accept_beat(beat, stamp);
      if (stamp == last_literal_take + 1)
        fail("s_lit beats taken in two consecutive cycles");
      last_literal_take = stamp;
      gap_left = gap_percent != 0 && random_below(100) < gap_percent ? 1 + random_below(gap_limit) : 0;
      if (pause_next != 0)
        gap_left = pause_next;
      pause_next = 0;
    end

    if (stamp >= core_fall + 4 && stamp <= core_rise + 4 && s_lit_tready !== 1'b0)
      fail("s_lit_tready is high while the core reset is applied");
    if (stamp > core_rise + 4 && literal_open_stamp == NEVER && s_lit_tready === 1'b1) begin
      literal_open_stamp = stamp;
      reset_settle_first.push_back(core_fall);
      reset_settle_last.push_back(stamp);
    end

    if (core_pin && stamp >= core_fall_at) begin
      rst_n <= 1'b0;
      core_pin = 1'b0;
      core_fall = stamp;
      core_rise = NEVER;
      core_fall_at = NEVER;
      core_reset_count++;
      core_fall_stamps.push_back(stamp);
      beat_queue.delete();
      pending_first_beats = 0;
      gap_left = 0;
    end
    else if (!core_pin && stamp >= core_rise_at) begin
      rst_n <= 1'b1;
      core_pin = 1'b1;
      core_rise = stamp;
      core_rise_at = NEVER;
    end

    if (!core_pin) begin
      s_lit_tvalid <= 1'b0;
    end
    else if (s_lit_tvalid && !taken) begin
      s_lit_tvalid <= 1'b1;
    end
    else if (gap_left != 0) begin
      gap_left--;
      s_lit_tvalid <= 1'b0;
    end
    else if (beat_queue.size() != 0) begin
      s_lit_tvalid <= 1'b1;
      s_lit_tdata <= beat_queue[0].data;
      s_lit_tkeep <= beat_queue[0].keep;
      s_lit_tlast <= beat_queue[0].last;
    end
    else begin
      s_lit_tvalid <= 1'b0;
    end
  end

  // encoded stream

  int ready_mode = 0;
  int ready_percent = 100;
  longint ready_phase_end = 0;
  bit encoded_held = 1'b0;
  logic [255:0] held_data;
  logic [31:0] held_keep;
  logic held_last;
  bit orphan_reported = 1'b0;
  longint frame_first_beat = 0;
  longint longest_drain = 0;

  function automatic bit next_ready(longint stamp);
    int choice;
    if (ready_mode == 0)
      return 1'b1;
    if (stamp >= ready_phase_end) begin
      choice = random_below(6);
      ready_percent = choice == 0 ? 0 : choice == 1 ? 15 : choice == 2 ? 50 : choice == 3 ? 80 : 100;
      ready_phase_end = stamp + (ready_percent == 0 ? 20 + random_below(400) : 100 + random_below(700));
    end
    return random_below(100) < ready_percent;
  endfunction

  function automatic string frame_difference(int variant, int number, int slice);
    logic [127:0] expected;
    if (rx_words.size() != case_frame_words[variant])
      return $sformatf("%0d words, expected %0d", rx_words.size(), case_frame_words[variant]);
    for (int w = 0; w < case_frame_words[variant]; w++) begin
      expected = case_frames[case_frame_offset[variant] + w];
      if (w == 0) begin
        expected[15:0] = number[15:0];
        expected[42:40] = slice[2:0];
      end
      if (rx_words[w] !== expected)
        return $sformatf("word %0d is %h, expected %h", w, rx_words[w], expected);
    end
    return "";
  endfunction

  function automatic void ctrl_candidates(longint stamp, output logic [9:0] old_value, output logic [9:0] new_value, output int window);
    logic [9:0] value;
    value = 10'h0ff;
    window = -1;
    for (int i = 0; i < history_address.size(); i++) begin
      if (history_address[i] > stamp)
        break;
      if (history_response[i] <= stamp) begin
        value = history_new[i];
      end
      else begin
        window = i;
        break;
      end
    end
    old_value = window >= 0 ? history_old[window] : value;
    new_value = window >= 0 ? history_new[window] : value;
  endfunction

  // the slices that a block starting now may go to, by the dispatch rule
  function automatic logic [SLICES:0] possible_slices(longint stamp);
    logic [9:0] values [2];
    logic [SLICES:0] found;
    int window;
    int slice;
    found = '0;
    ctrl_candidates(stamp, values[0], values[1], window);
    for (int previous = -1; previous < SLICES; previous++)
      if (dispatch_possible[previous < 0 ? SLICES : previous])
        for (int k = 0; k < 2; k++) begin
          slice = next_slice(previous, values[k][7:0]);
          if (slice >= 0)
            found[slice] = 1'b1;
        end
    dispatch_possible = found;
    return found;
  endfunction

  function automatic void check_frame(longint stamp);
    int block;
    int c;
    int window;
    int candidates;
    int expected_slice;
    int variant;
    bit decoded;
    bit match_found [2];
    logic [9:0] values [2];
    string label;
    string reason;

    frames_checked++;
    last_progress = stamp;
    if (expected_queue.size() == 0) begin
      fail($sformatf("frame of %0d words with no block outstanding", rx_words.size()));
      return;
    end
    block = expected_queue.pop_front();
    c = sent_case[block];
    label = $sformatf("frame %0d (%s block %0d, sequence %0d)", block, case_set[c], case_number[c], sent_sequence[block]);

    decoder.words = rx_words;
    decoded = decoder.decode();
    if (!decoded)
      fail({label, ": ", decoder.error});
    else if (!decoded_equals(c))
      fail({label, ": decodes to bytes other than the block sent"});
    if (rx_words[0][15:0] != sent_sequence[block])
      fail($sformatf("%s: sequence number %0d", label, rx_words[0][15:0]));

    ctrl_candidates(sent_first_stamp[block], values[0], values[1], window);
    candidates = window < 0 ? 1 : 2;
    reason = "";
    for (int k = 0; k < 2; k++) begin
      match_found[k] = 1'b0;
      if (k < candidates) begin
        expected_slice = next_slice(previous_slice, values[k][7:0]);
        variant = case_variant[c][values[k][9:8]];
        if (expected_slice < 0) begin
          if (reason == "") reason = "block taken while the slice mask was zero";
        end
        else if (variant < 0) begin
          if (reason == "") reason = $sformatf("no expected frame for coder mode %0d", values[k][9:8]);
        end
        else if (rx_words[0][42:40] != expected_slice) begin
          if (reason == "") reason = $sformatf("slice %0d, expected %0d (mask %02h after slice %0d)", rx_words[0][42:40], expected_slice, values[k][7:0], previous_slice);
        end
        else begin
          string difference;
          difference = frame_difference(variant, sent_sequence[block], expected_slice);
          if (difference == "")
            match_found[k] = 1'b1;
          else if (reason == "")
            reason = $sformatf("mode %0d: %s", values[k][9:8], difference);
        end
      end
    end
    if (!match_found[0] && !match_found[1])
      fail({label, ": ", reason});
    if (window >= 0) begin
      window_blocks++;
      if (match_found[1] && !match_found[0])
        history_resolved[window] = 1;
      if (match_found[0] && !match_found[1] && history_resolved[window] == 1)
        fail({label, ": used the CTRL value from before a write that an earlier block already used"});
    end

    previous_slice = int'(rx_words[0][42:40]);
    sent_coder[block] = int'(rx_words[0][33:32]);
    sent_slice[block] = int'(rx_words[0][42:40]);
    sent_frame_stamp[block] = stamp;
    frame_end_stamps.push_back(stamp);
    model_frames++;
    model_words += rx_words.size();
    model_coder[rx_words[0][33:32]]++;
    if (rx_words[0][33:32] == 1 || rx_words[0][33:32] == 2)
      model_built = 1'b1;
  endfunction

  always @(posedge clk) begin : encoded_monitor
    longint stamp;
    bit in_reset;
    bit near_reset;
    stamp = cycle;
    if (stamp == core_fall + 4)
      reset_scoreboard();
    in_reset = stamp >= core_fall + 4 && stamp <= core_rise + 4;
    near_reset = stamp >= core_fall + 3 && stamp <= core_rise + 4;

    if (stamp >= 4) begin
      if (in_reset && m_enc_tvalid !== 1'b0)
        fail("m_enc_tvalid is high while the core reset is applied");
      if (encoded_held && !near_reset && (m_enc_tvalid !== 1'b1 || m_enc_tdata !== held_data || m_enc_tkeep !== held_keep || m_enc_tlast !== held_last))
        fail("m_enc changed while tvalid was high and tready low");
      if (!in_reset && m_enc_tvalid === 1'b1 && rx_words.size() == 0 && expected_queue.size() == 0) begin
        if (!orphan_reported)
          fail("m_enc_tvalid is high with no block outstanding");
        orphan_reported = 1'b1;
      end
      else begin
        orphan_reported = 1'b0;
      end

      if (m_enc_tvalid === 1'b1 && m_enc_tready) begin
        last_progress = stamp;
        if (rx_words.size() == 0)
          frame_first_beat = stamp;
        if (m_enc_tkeep === 32'hffffffff) begin
          rx_words.push_back(m_enc_tdata[127:0]);
          rx_words.push_back(m_enc_tdata[255:128]);
          encoded_log_words.push_back(2);
        end
        else if (m_enc_tkeep === 32'h0000ffff && m_enc_tlast === 1'b1) begin
          rx_words.push_back(m_enc_tdata[127:0]);
          encoded_log_words.push_back(1);
        end
        else begin
          fail($sformatf("m_enc_tkeep is %h with tlast %b", m_enc_tkeep, m_enc_tlast));
          rx_words.push_back(m_enc_tdata[127:0]);
          rx_words.push_back(m_enc_tdata[255:128]);
          encoded_log_words.push_back(2);
        end
        encoded_log_stamp.push_back(stamp);
        if (m_enc_tlast === 1'b1) begin
          check_frame(stamp);
          rx_words.delete();
          // drain time, where m_enc_tready never drops
          if (ready_mode == 0 && stamp - frame_first_beat > longest_drain)
            longest_drain = stamp - frame_first_beat;
          if (ready_mode == 0 && stamp - frame_first_beat > DRAIN_LIMIT)
            fail($sformatf("a frame took %0d cycles from its first beat to its last, limit %0d", stamp - frame_first_beat, DRAIN_LIMIT));
        end
        else if (rx_words.size() > 300) begin
          fail("frame longer than 300 words without tlast");
          rx_words.delete();
        end
      end
    end

    encoded_held = m_enc_tvalid === 1'b1 && !m_enc_tready;
    held_data = m_enc_tdata;
    held_keep = m_enc_tkeep;
    held_last = m_enc_tlast;
    m_enc_tready <= next_ready(stamp);
  end

  // AXI4-Lite master

  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    bit address_only;
    longint present_stamp;
    longint ready_stamp;
    int reset_after;
    int reset_length;
    int reset_delay;
  } request_t;

  request_t requests [MAX_REQUESTS];
  int request_count = 0;
  bit request_done [MAX_REQUESTS];
  bit request_aborted [MAX_REQUESTS];
  logic [1:0] request_response [MAX_REQUESTS];
  logic [31:0] request_data [MAX_REQUESTS];
  longint request_address_stamp [MAX_REQUESTS];
  longint request_accept_stamp [MAX_REQUESTS];
  longint request_response_stamp [MAX_REQUESTS];
  int request_history [MAX_REQUESTS];
  logic [9:0] request_ctrl_old [MAX_REQUESTS];
  logic [9:0] request_ctrl_new [MAX_REQUESTS];
  int write_queue [$];
  int read_queue [$];
  int write_current = -1;
  int read_current = -1;
  bit write_address_done = 1'b0;
  bit write_data_done = 1'b0;
  bit b_held = 1'b0;
  bit r_held = 1'b0;
  logic [1:0] held_bresp;
  logic [1:0] held_rresp;
  logic [31:0] held_rdata;
  longint last_axil_fall_stamp = NEVER;

  // reset_after: AXI4-Lite reset at acceptance, four edges after presentation
  // or at the response, or core reset at acceptance or presentation
  localparam int AT_ACCEPT = 1;
  localparam int AFTER_PRESENT = 2;
  localparam int AT_RESPONSE = 3;
  localparam int CORE_AT_ACCEPT = 4;
  localparam int CORE_AT_PRESENT = 5;

  function automatic string request_kind(int id);
    return requests[id].write ? "write" : "read";
  endfunction

  function automatic bit is_ctrl(logic [11:0] address);
    return address[11:2] == ADDRESS_CTRL[11:2];
  endfunction

  function automatic bit in_map(logic [11:0] address);
    logic [11:0] offset;
    offset = {address[11:2], 2'b00};
    return offset <= 12'h010 || (offset >= 12'h020 && offset <= 12'h044);
  endfunction

  function automatic int post(bit write, logic [11:0] address, logic [31:0] data = 32'd0, logic [3:0] strobe = 4'hf,
                              longint present_stamp = 0, longint ready_stamp = 0, bit address_only = 1'b0,
                              int reset_after = 0, int reset_length = 0, int reset_delay = 0);
    int id;
    logic [31:0] merged;
    id = request_count;
    if (id >= MAX_REQUESTS)
      $fatal(1, "too many AXI4-Lite requests for the bench arrays");
    request_count++;
    requests[id].write = write;
    requests[id].address = address;
    requests[id].data = data;
    requests[id].strobe = strobe;
    requests[id].address_only = address_only;
    requests[id].present_stamp = present_stamp;
    requests[id].ready_stamp = ready_stamp;
    requests[id].reset_after = reset_after;
    requests[id].reset_length = reset_length;
    requests[id].reset_delay = reset_delay;
    request_done[id] = 1'b0;
    request_aborted[id] = 1'b0;
    request_response[id] = 2'bxx;
    request_data[id] = 32'hxxxxxxxx;
    request_address_stamp[id] = NEVER;
    request_accept_stamp[id] = NEVER;
    request_response_stamp[id] = NEVER;
    request_history[id] = -1;
    if (write && is_ctrl(address)) begin
      merged = {22'd0, ctrl_latest};
      for (int b = 0; b < 4; b++)
        if (strobe[b])
          merged[8 * b +: 8] = data[8 * b +: 8];
      request_ctrl_old[id] = ctrl_latest;
      request_ctrl_new[id] = merged[9:0];
      ctrl_latest = merged[9:0];
      ctrl_writes_open++;
    end
    if (write)
      write_queue.push_back(id);
    else
      read_queue.push_back(id);
    return id;
  endfunction

  function automatic void complete(int id, longint stamp);
    logic [1:0] response;
    logic [1:0] expected;
    bit may_fail;
    bit must_fail;
    request_done[id] = 1'b1;
    last_progress = stamp;
    response = request_response[id];
    expected = in_map(requests[id].address) ? OKAY : DECERR;
    may_fail = 1'b0;
    must_fail = 1'b0;
    foreach (core_fall_stamps[i]) begin
      if (core_fall_stamps[i] + 6 >= request_accept_stamp[id] && core_fall_stamps[i] <= request_response_stamp[id])
        may_fail = 1'b1;
      if (core_fall_stamps[i] >= request_accept_stamp[id] && request_response_stamp[id] >= core_fall_stamps[i] + 10)
        must_fail = 1'b1;
    end
    if (response === SLVERR) begin
      if (!may_fail)
        fail($sformatf("SLVERR for %s of %h with no core reset", request_kind(id), requests[id].address));
    end
    else if (must_fail) begin
      fail($sformatf("%s of %h cut by the core reset answered with %0d", request_kind(id), requests[id].address, response));
    end
    else if (response !== expected) begin
      fail($sformatf("%s of %h answered with %0d, expected %0d", request_kind(id), requests[id].address, response, expected));
    end
    if (!requests[id].write) begin
      if (response !== OKAY && request_data[id] !== 0)
        fail($sformatf("read of %h with response %0d returns %h", requests[id].address, response, request_data[id]));
      if (response === OKAY) begin
        if (requests[id].address[11:2] == ADDRESS_ID[11:2] && request_data[id] !== ID_VALUE)
          fail($sformatf("ID reads %h", request_data[id]));
        if (requests[id].address[11:2] == ADDRESS_CONFIG[11:2] && request_data[id] !== CONFIG_VALUE)
          fail($sformatf("CONFIG reads %h", request_data[id]));
        if (requests[id].address[11:2] == ADDRESS_COUNT_CLEAR[11:2] && request_data[id] !== 0)
          fail($sformatf("COUNT_CLEAR reads %h", request_data[id]));
      end
    end
    if (requests[id].write && is_ctrl(requests[id].address)) begin
      ctrl_writes_open--;
      if (response === OKAY) begin
        ctrl_committed = request_ctrl_new[id];
        ctrl_committed_stamp = stamp;
      end
    end
  endfunction

  function automatic void abort_requests();
    int id;
    if (write_current >= 0) begin
      id = write_current;
      request_aborted[id] = 1'b1;
      request_done[id] = 1'b1;
      if (is_ctrl(requests[id].address)) begin
        ctrl_writes_open--;
        if (write_address_done && write_data_done) begin
          ctrl_committed = request_ctrl_new[id];
        end
        else begin
          if (request_history[id] >= 0) begin
            history_old.delete(request_history[id]);
            history_new.delete(request_history[id]);
            history_address.delete(request_history[id]);
            history_response.delete(request_history[id]);
            history_resolved.delete(request_history[id]);
            request_history[id] = -1;
          end
          ctrl_latest = request_ctrl_old[id];
        end
      end
      write_current = -1;
    end
    if (read_current >= 0) begin
      request_aborted[read_current] = 1'b1;
      request_done[read_current] = 1'b1;
      read_current = -1;
    end
  endfunction

  function automatic void schedule_axil_reset(longint fall, int length);
    axil_fall_at = fall;
    axil_rise_at = fall + length;
  endfunction

  function automatic void schedule_core_reset(longint fall, int length);
    if (core_pin && core_fall_at == NEVER) begin
      core_fall_at = fall;
      core_rise_at = fall + length;
    end
  endfunction

  always @(posedge axil_clk) begin : axil_master
    longint stamp;
    longint edge_index;
    bit in_axil_reset;
    bit near_axil_reset;
    bit in_core_reset;
    int id;
    stamp = cycle;
    edge_index = axil_cycle;
    in_axil_reset = edge_index >= axil_fall_edge + 4 && edge_index <= axil_rise_edge + 4;
    near_axil_reset = edge_index >= axil_fall_edge + 1 && edge_index <= axil_rise_edge + 4;
    in_core_reset = stamp >= core_fall + 6 && stamp <= core_rise + 4;

    // port checks
    if (stamp >= 8) begin
      if (in_axil_reset && (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0 || s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0))
        fail("AXI4-Lite ready or valid is high while the AXI4-Lite reset is applied");
      if (in_core_reset && (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0))
        fail("AXI4-Lite ready is high while the core reset is applied");
      if (b_held && !near_axil_reset && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== held_bresp))
        fail("bvalid or bresp changed before the response was taken");
      if (r_held && !near_axil_reset && (s_axil_rvalid !== 1'b1 || s_axil_rresp !== held_rresp || s_axil_rdata !== held_rdata))
        fail("rvalid, rresp or rdata changed before the response was taken");
      if (!near_axil_reset && s_axil_bvalid === 1'b1 && (write_current < 0 || request_accept_stamp[write_current] == NEVER))
        fail("bvalid with no write accepted");
      if (!near_axil_reset && s_axil_rvalid === 1'b1 && (read_current < 0 || request_accept_stamp[read_current] == NEVER))
        fail("rvalid with no read accepted");
    end
    b_held = s_axil_bvalid === 1'b1 && !s_axil_bready;
    r_held = s_axil_rvalid === 1'b1 && !s_axil_rready;
    held_bresp = s_axil_bresp;
    held_rresp = s_axil_rresp;
    held_rdata = s_axil_rdata;

    // write channel
    if (write_current >= 0) begin
      id = write_current;
      if (s_axil_awvalid && s_axil_awready === 1'b1) begin
        write_address_done = 1'b1;
        request_address_stamp[id] = stamp;
        if (is_ctrl(requests[id].address)) begin
          history_old.push_back(request_ctrl_old[id]);
          history_new.push_back(request_ctrl_new[id]);
          history_address.push_back(stamp);
          history_response.push_back(NEVER);
          history_resolved.push_back(-1);
          request_history[id] = history_address.size() - 1;
        end
      end
      if (s_axil_wvalid && s_axil_wready === 1'b1)
        write_data_done = 1'b1;
      if (write_address_done && write_data_done && request_accept_stamp[id] == NEVER) begin
        request_accept_stamp[id] = stamp;
        if (requests[id].reset_after == AT_ACCEPT)
          schedule_axil_reset(stamp, requests[id].reset_length);
        if (requests[id].reset_after == CORE_AT_ACCEPT)
          schedule_core_reset(stamp, requests[id].reset_length);
      end
      if (s_axil_bvalid === 1'b1 && request_accept_stamp[id] != NEVER && request_response_stamp[id] == NEVER) begin
        request_response_stamp[id] = stamp;
        if (request_history[id] >= 0)
          history_response[request_history[id]] = stamp;
        if (requests[id].reset_after == AT_RESPONSE)
          schedule_axil_reset(stamp, requests[id].reset_length);
      end
      if (s_axil_bvalid === 1'b1 && s_axil_bready && request_accept_stamp[id] != NEVER) begin
        request_response[id] = s_axil_bresp;
        write_current = -1;
        complete(id, stamp);
      end
    end

    // read channel
    if (read_current >= 0) begin
      id = read_current;
      if (s_axil_arvalid && s_axil_arready === 1'b1) begin
        request_address_stamp[id] = stamp;
        request_accept_stamp[id] = stamp;
        if (requests[id].reset_after == AT_ACCEPT)
          schedule_axil_reset(stamp, requests[id].reset_length);
        if (requests[id].reset_after == CORE_AT_ACCEPT)
          schedule_core_reset(stamp, requests[id].reset_length);
      end
      if (s_axil_rvalid === 1'b1 && request_accept_stamp[id] != NEVER && request_response_stamp[id] == NEVER) begin
        request_response_stamp[id] = stamp;
        if (requests[id].reset_after == AT_RESPONSE)
          schedule_axil_reset(stamp, requests[id].reset_length);
      end
      if (s_axil_rvalid === 1'b1 && s_axil_rready && request_accept_stamp[id] != NEVER) begin
        request_response[id] = s_axil_rresp;
        request_data[id] = s_axil_rdata;
        read_current = -1;
        complete(id, stamp);
      end
    end

    // reset pin
    if (axil_pin && stamp >= axil_fall_at) begin
      axil_rst_n <= 1'b0;
      axil_pin = 1'b0;
      axil_fall_edge = edge_index;
      axil_rise_edge = NEVER;
      axil_fall_at = NEVER;
      last_axil_fall_stamp = stamp;
      abort_requests();
    end
    else if (!axil_pin && stamp >= axil_rise_at) begin
      axil_rst_n <= 1'b1;
      axil_pin = 1'b1;
      axil_rise_edge = edge_index;
      axil_rise_at = NEVER;
    end

    // next requests
    if (axil_pin && write_current < 0 && write_queue.size() != 0 && requests[write_queue[0]].present_stamp <= stamp) begin
      write_current = write_queue.pop_front();
      write_address_done = 1'b0;
      write_data_done = 1'b0;
      if (requests[write_current].reset_after == AFTER_PRESENT)
        schedule_axil_reset(stamp + 8, requests[write_current].reset_length);
      if (requests[write_current].reset_after == CORE_AT_PRESENT)
        schedule_core_reset(stamp + requests[write_current].reset_delay, requests[write_current].reset_length);
    end
    if (axil_pin && read_current < 0 && read_queue.size() != 0 && requests[read_queue[0]].present_stamp <= stamp) begin
      read_current = read_queue.pop_front();
      if (requests[read_current].reset_after == AFTER_PRESENT)
        schedule_axil_reset(stamp + 8, requests[read_current].reset_length);
      if (requests[read_current].reset_after == CORE_AT_PRESENT)
        schedule_core_reset(stamp + requests[read_current].reset_delay, requests[read_current].reset_length);
    end

    if (axil_pin && write_current >= 0) begin
      s_axil_awaddr <= requests[write_current].address;
      s_axil_awvalid <= !write_address_done;
      s_axil_wdata <= requests[write_current].data;
      s_axil_wstrb <= requests[write_current].strobe;
      s_axil_wvalid <= !write_data_done && !requests[write_current].address_only;
      s_axil_bready <= stamp + 2 >= requests[write_current].ready_stamp;
    end
    else begin
      s_axil_awvalid <= 1'b0;
      s_axil_wvalid <= 1'b0;
      s_axil_bready <= 1'b0;
    end
    if (axil_pin && read_current >= 0) begin
      s_axil_araddr <= requests[read_current].address;
      s_axil_arvalid <= request_accept_stamp[read_current] == NEVER;
      s_axil_rready <= stamp + 2 >= requests[read_current].ready_stamp;
    end
    else begin
      s_axil_arvalid <= 1'b0;
      s_axil_rready <= 1'b0;
    end
  end

  // watchdog

  always @(posedge clk) begin : watchdog
    if (expected_queue.size() == 0 && beat_queue.size() == 0 && write_current < 0 && read_current < 0)
      last_progress = cycle;
    if (cycle > cycle_limit)
      abort($sformatf("watchdog: %s ran past %0d cycles", test_name, cycle_limit));
    if (cycle - last_progress > STALL_LIMIT)
      abort($sformatf("watchdog: no progress for %0d cycles with %0d frames and %0d literal beats outstanding",
                      STALL_LIMIT, expected_queue.size(), beat_queue.size()));
  end

  // SRAM enables: each enabled cycle of a slice's SRAM must fall within the
  // life of a block that the slice holds, from its first beat to the last beat
  // of its frame. Output buffers serve coded frames alone and code tables no
  // single-symbol frame. After a core reset the histogram files may be cleared
  // until the literal stream opens.

  function automatic bit memory_serves(int kind, int coder);
    case (kind)
      MEMORY_CODE_TABLE: return coder != 3;
      MEMORY_OUTPUT: return coder < 0 || coder == 1 || coder == 2;
      default: return 1'b1;
    endcase
  endfunction

  function automatic void check_memories();
    longint window_first [$];
    longint window_last [$];
    longint merged_first [$];
    longint merged_last [$];
    int key_begin [SLICES * 4];
    int key_end [SLICES * 4];
    int found [SLICES * 4];
    int expected [4];
    bit reported [$];
    longint first;
    longint last;
    longint end_of_block;
    logic [SLICES:0] slices;
    int coder;
    int key;
    int low;
    int high;
    int middle;
    int memory;
    int violations;
    int keys;

    expected = '{4, LANES, 2 * LANES, LANES};
    keys = SLICES * 4;
    for (int k = 0; k < keys; k++)
      found[k] = 0;
    foreach (memory_name[m]) begin
      close_run(m);
      reported.push_back(1'b0);
      if (memory_slice[m] >= 0 && memory_slice[m] < SLICES)
        found[memory_slice[m] * 4 + memory_kind[m]]++;
    end
    for (int k = 0; k < keys; k++)
      if (found[k] != expected[k % 4]) begin
        fail($sformatf("slice %0d has %0d %s models that report to the bench, expected %0d; the bench must be built with tb/enc_sram_models.sv",
                       k / 4, found[k], memory_kind_name(k % 4), expected[k % 4]));
        return;
      end

    // the windows of each slice and kind, sorted and joined
    for (int k = 0; k < keys; k++) begin
      window_first.delete();
      window_last.delete();
      for (int b = 0; b < sent_count; b++) begin
        if (sent_first_stamp[b] == NEVER)
          continue;
        if (sent_frame_stamp[b] != NEVER) begin
          slices = '0;
          slices[sent_slice[b]] = 1'b1;
          end_of_block = sent_frame_stamp[b];
          coder = sent_coder[b];
        end
        else begin
          // dropped by a core reset, or still in the engine when the run ended
          slices = sent_possible[b];
          end_of_block = cycle;
          foreach (core_fall_stamps[i])
            if (core_fall_stamps[i] >= sent_first_stamp[b] && core_fall_stamps[i] + RESET_REACH < end_of_block)
              end_of_block = core_fall_stamps[i] + RESET_REACH;
          coder = -1;
        end
        if (slices[k / 4] && memory_serves(k % 4, coder)) begin
          window_first.push_back(sent_first_stamp[b]);
          window_last.push_back(end_of_block);
        end
      end
      // registers start unknown, so nothing is judged before the first reset has reached the slices
      window_first.push_back(0);
      window_last.push_back(RESET_REACH);
      if (k % 4 == MEMORY_HISTOGRAM) begin
        foreach (reset_settle_first[i]) begin
          window_first.push_back(reset_settle_first[i]);
          window_last.push_back(reset_settle_last[i]);
        end
        if (literal_open_stamp == NEVER) begin
          window_first.push_back(core_fall);
          window_last.push_back(cycle);
        end
      end
      for (int i = 1; i < window_first.size(); i++)
        for (int j = i; j > 0 && window_first[j - 1] > window_first[j]; j--) begin
          first = window_first[j];
          window_first[j] = window_first[j - 1];
          window_first[j - 1] = first;
          last = window_last[j];
          window_last[j] = window_last[j - 1];
          window_last[j - 1] = last;
        end
      key_begin[k] = merged_first.size();
      foreach (window_first[i]) begin
        if (merged_first.size() > key_begin[k] && window_first[i] <= merged_last[merged_last.size() - 1] + 1) begin
          if (window_last[i] > merged_last[merged_last.size() - 1])
            merged_last[merged_last.size() - 1] = window_last[i];
        end
        else begin
          merged_first.push_back(window_first[i]);
          merged_last.push_back(window_last[i]);
        end
      end
      key_end[k] = merged_first.size();
    end

    violations = 0;
    foreach (run_memory[r]) begin
      memory = run_memory[r];
      key = memory_slice[memory] * 4 + memory_kind[memory];
      low = key_begin[key];
      high = key_end[key];
      while (high - low > 1) begin
        middle = (low + high) / 2;
        if (merged_first[middle] <= run_first[r])
          low = middle;
        else
          high = middle;
      end
      if (low < key_end[key] && merged_first[low] <= run_first[r] && merged_last[low] >= run_last[r])
        continue;
      violations++;
      if (!reported[memory])
        fail($sformatf("%s of slice %0d enabled in cycles %0d to %0d, when the slice holds no block that uses it (%s)",
                       memory_kind_name(memory_kind[memory]), memory_slice[memory], run_first[r], run_last[r], memory_name[memory]));
      reported[memory] = 1'b1;
    end
    $display("%s: %0d runs of SRAM enables checked, %0d outside the blocks' lives", test_name, run_memory.size(), violations);
  endfunction

  // test steps

  function automatic void report_request(string label, int id);
    string accepted;
    string answered;
    accepted = request_accept_stamp[id] == NEVER ? "never accepted" : $sformatf("accepted at %0d", request_accept_stamp[id]);
    if (request_address_stamp[id] != NEVER && request_accept_stamp[id] == NEVER)
      accepted = $sformatf("address accepted at %0d", request_address_stamp[id]);
    answered = request_aborted[id] ? "no response" : $sformatf("response %0d at %0d", request_response[id], request_response_stamp[id]);
    $display("%s: %s of %h %s, %s", label, request_kind(id), requests[id].address, accepted, answered);
  endfunction

  task automatic wait_request(int id);
    longint limit;
    limit = cycle + 4000;
    while (!request_done[id]) begin
      @(posedge clk);
      if (cycle > limit)
        abort($sformatf("AXI4-Lite %s of %h got no response", request_kind(id), requests[id].address));
    end
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hf);
    int id;
    id = post(1'b1, address, data, strobe);
    wait_request(id);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] value);
    int id;
    id = post(1'b0, address);
    wait_request(id);
    value = request_data[id];
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic wait_started();
    longint limit;
    limit = cycle + STALL_LIMIT;
    while (pending_first_beats != 0) begin
      @(posedge clk);
      if (cycle > limit)
        abort("blocks were never taken by the literal stream");
    end
  endtask

  task automatic wait_drained();
    while (beat_queue.size() != 0 || expected_queue.size() != 0 || rx_words.size() != 0)
      @(posedge clk);
  endtask

  task automatic wait_idle(string what);
    logic [31:0] value;
    for (int attempt = 0; attempt < 200; attempt++) begin
      read_register(ADDRESS_STATUS, value);
      if (value === STATUS_IDLE)
        return;
      repeat (20) @(posedge clk);
    end
    fail($sformatf("%s: STATUS reads %h, never %h", what, value, STATUS_IDLE));
  endtask

  task automatic check_counters(string what);
    logic [31:0] value;
    expect_register(ADDRESS_BLOCKS_IN, model_blocks, {what, ", BLOCKS_IN"});
    expect_register(ADDRESS_FRAMES_OUT, model_frames, {what, ", FRAMES_OUT"});
    expect_register(ADDRESS_BYTES_IN, model_bytes, {what, ", BYTES_IN"});
    expect_register(ADDRESS_WORDS_OUT, model_words, {what, ", WORDS_OUT"});
    for (int coder = 0; coder < 4; coder++)
      expect_register(ADDRESS_FRAMES_RAW + 4 * coder, model_coder[coder], $sformatf("%s, coder %0d counter", what, coder));
    read_register(ADDRESS_BUILD_MAX, value);
    if (value[31:12] != 0 || (model_built && value == 0) || (model_frames == 0 && value != 0))
      fail($sformatf("%s: BUILD_MAX reads %0d", what, value));
    expect_register(ADDRESS_KEEP_ERRORS, model_keep_errors, {what, ", KEEP_ERRORS"});
  endtask

  function automatic bit mode_ready(int c);
    if (case_variant[c][ctrl_latest[9:8]] < 0)
      return 1'b0;
    if (ctrl_writes_open != 0 && case_variant[c][ctrl_committed[9:8]] < 0)
      return 1'b0;
    return 1'b1;
  endfunction

  // write the coder mode a block needs; with overlap the block may follow
  // the write at once when both modes give its expected frame
  task automatic prepare_mode(int c, bit overlap = 1'b0);
    int id;
    if (mode_ready(c))
      return;
    wait_started();
    while (ctrl_writes_open != 0)
      @(posedge clk);
    if (mode_ready(c))
      return;
    id = post(1'b1, ADDRESS_CTRL, {22'd0, case_mode[c][1:0], ctrl_latest[7:0]});
    if (!overlap || case_variant[c][ctrl_committed[9:8]] < 0)
      wait_request(id);
  endtask

  // the block's own mode, written after the previous block has started
  task automatic write_mode(int c);
    wait_started();
    while (ctrl_writes_open != 0)
      @(posedge clk);
    write_register(ADDRESS_CTRL, {22'd0, case_mode[c][1:0], ctrl_latest[7:0]});
  endtask

  task automatic send_case(int c, bit continue_packet = 1'b0, bit zero_keep_end = 1'b0);
    prepare_mode(c);
    enqueue_block(c, continue_packet, zero_keep_end);
  endtask

  task automatic finish_traffic(string what);
    logic [31:0] value;
    wait_drained();
    wait_idle(what);
    check_counters(what);
    read_register(ADDRESS_BUILD_MAX, value);
    $display("%s: longest build %0d cycles", what, value);
    if (value > BUILD_LIMIT)
      fail($sformatf("%s: longest build %0d cycles, limit %0d", what, value, BUILD_LIMIT));
  endtask

  function automatic int count_cases_from(string name);
    for (int c = 0; c < case_count; c++)
      if (case_set[c] == name)
        return c;
    return -1;
  endfunction

  function automatic int first_case(int length, int mode);
    for (int c = 0; c < case_count; c++)
      if (case_length[c] == length && case_variant[c][mode] >= 0)
        return c;
    return -1;
  endfunction

  // a Huffman block with all 256 symbols and some length of 11, auto mode first
  function automatic int bound_case();
    int found;
    int longest;
    int present;
    found = -1;
    for (int c = 0; c < case_count; c++) begin
      if (case_coder[c] != 1)
        continue;
      decoder.words.delete();
      for (int w = 0; w < case_frame_words[c]; w++)
        decoder.words.push_back(case_frames[case_frame_offset[c] + w]);
      if (!decoder.decode())
        continue;
      longest = 0;
      present = 0;
      for (int symbol = 0; symbol < 256; symbol++) begin
        if (decoder.code_length[symbol] != 0)
          present++;
        if (decoder.code_length[symbol] > longest)
          longest = decoder.code_length[symbol];
      end
      if (present == 256 && longest == 11 && (found < 0 || case_mode[c] == 0))
        found = c;
    end
    return found;
  endfunction

  // frames of 4 KiB blocks that were offered back to back at full rate
  function automatic longint check_slice_periods(string what);
    longint previous [SLICES];
    longint longest;
    longint interval;
    int slice;
    foreach (previous[k])
      previous[k] = NEVER;
    longest = 0;
    for (int b = 0; b < sent_count; b++) begin
      if (sent_frame_stamp[b] == NEVER)
        continue;
      slice = sent_slice[b];
      if (case_length[sent_case[b]] != 4096) begin
        previous[slice] = NEVER;
        continue;
      end
      if (previous[slice] != NEVER) begin
        interval = sent_frame_stamp[b] - previous[slice];
        if (interval > longest)
          longest = interval;
        if (interval > SLICE_PERIOD_LIMIT)
          fail($sformatf("%s: slice %0d ended a frame %0d cycles after its previous one, limit %0d", what, slice, interval,
                         SLICE_PERIOD_LIMIT));
      end
      previous[slice] = sent_frame_stamp[b];
    end
    if (longest == 0)
      fail($sformatf("%s: no slice ended two frames of 4 KiB blocks", what));
    $display("%s: longest interval between two frames of one slice %0d cycles", what, longest);
    return longest;
  endfunction

  // runs

  task automatic run_workload();
    logic [31:0] build_max;
    int enabled;
    int first;
    int intervals;
    real cycles_per_block;
    write_register(ADDRESS_CTRL, 32'h2ff);
    for (int c = 0; c < case_count; c++)
      enqueue_block(c);
    wait_drained();
    wait_idle("workload");
    check_counters("workload");
    $display("FIGURE slice_period_max_cycles %0d", check_slice_periods("workload"));

    read_register(ADDRESS_BUILD_MAX, build_max);
    $display("FIGURE build_max_cycles %0d", build_max);
    if (build_max > BUILD_LIMIT || build_max == 0)
      fail($sformatf("longest build %0d cycles, limit %0d", build_max, BUILD_LIMIT));

    // whole rounds of the enabled slices, after the first eight frames
    enabled = 8;
    first = 8;
    intervals = (frame_end_stamps.size() - 1 - first) / enabled * enabled;
    if (intervals <= 0) begin
      fail("too few frames to measure the throughput");
    end
    else begin
      cycles_per_block = real'(frame_end_stamps[first + intervals] - frame_end_stamps[first]) / intervals;
      $display("FIGURE cycles_per_block %0.2f", cycles_per_block);
      if (cycles_per_block > CYCLES_PER_BLOCK_LIMIT)
        fail($sformatf("%0.2f cycles per block, limit %0.0f", cycles_per_block, CYCLES_PER_BLOCK_LIMIT));
    end
  endtask

  task automatic run_idle();
    logic [31:0] value;
    write_register(ADDRESS_CTRL, 32'h2ff);
    wait_idle("idle start");
    check_counters("idle start");
    repeat (20000) @(posedge clk);
    read_register(ADDRESS_STATUS, value);
    if (value !== STATUS_IDLE)
      fail($sformatf("STATUS reads %h after 20,000 idle cycles", value));
    expect_register(ADDRESS_CTRL, 32'h2ff, "idle end");
    check_counters("idle end");
  endtask

  task automatic run_two_slice();
    write_register(ADDRESS_CTRL, 32'h203);
    for (int c = 0; c < TWO_SLICE_BLOCKS && c < case_count; c++)
      enqueue_block(c);
    finish_traffic("two_slice");
    void'(check_slice_periods("two_slice"));
  endtask

  // full blocks back to back into one slice: the third waits for a free input slot
  task automatic run_one_slice();
    write_register(ADDRESS_CTRL, 32'h201);
    for (int c = 0; c < ONE_SLICE_BLOCKS && c < case_count; c++)
      enqueue_block(c);
    finish_traffic("one_slice");
    void'(check_slice_periods("one_slice"));
  endtask

  task automatic run_mixed();
    int full_blocks;
    int short_ends;
    full_blocks = 0;
    short_ends = 0;
    for (int c = 0; c < case_count; c++) begin
      bit continue_packet;
      bit zero_keep_end;
      continue_packet = 1'b0;
      zero_keep_end = 1'b0;
      if (case_length[c] == 4096) begin
        // alternate 4 KiB blocks continue their packet into the next block
        continue_packet = full_blocks % 2 == 0 && c + 1 < case_count;
        zero_keep_end = full_blocks % 4 == 2;
        full_blocks++;
      end
      else if (case_length[c] % 32 == 0) begin
        zero_keep_end = short_ends % 2 == 0;
        short_ends++;
      end
      write_mode(c);
      enqueue_block(c, continue_packet, zero_keep_end);
      if (c % 7 == 3 && !continue_packet)
        enqueue_empty_end();
    end
    finish_traffic("mixed");
  endtask

  // each block through every slice in turn
  task automatic run_merge();
    write_register(ADDRESS_CTRL, 32'h1ff);
    for (int c = 0; c < case_count; c++)
      repeat (8)
        enqueue_block(c);
    finish_traffic("merge");
  endtask

  task automatic run_backpressure();
    gap_percent = 30;
    gap_limit = 12;
    ready_mode = 1;
    for (int mode = 0; mode < 4; mode++)
      for (int c = 0; c < case_count; c++)
        if (case_mode[c] == mode)
          send_case(c);
    finish_traffic("backpressure");
  endtask

  bit driver_done = 1'b0;
  bit changer_done = 1'b0;

  task automatic change_masks();
    logic [7:0] masks [12];
    longint limit;
    int id;
    int round;
    masks = '{8'h01, 8'h80, 8'ha5, 8'h00, 8'h5a, 8'h18, 8'h42, 8'hff, 8'h03, 8'h24, 8'h81, 8'h7e};
    round = 0;
    while (!driver_done) begin
      if (round % 2 == 0) begin
        repeat (40 + random_below(600)) @(posedge clk);
      end
      else begin
        limit = cycle + 3000;
        while (!driver_done && cycle < limit && !(s_lit_tvalid && beat_queue.size() != 0 && beat_queue[0].first))
          @(posedge clk);
      end
      if (driver_done)
        break;
      while (ctrl_writes_open != 0)
        @(posedge clk);
      id = post(1'b1, ADDRESS_CTRL, {22'd0, ctrl_latest[9:8], masks[round % 12]});
      wait_request(id);
      round++;
    end
    changer_done = 1'b1;
  endtask

  task automatic run_mask_mode();
    fork
      change_masks();
    join_none
    for (int c = 0; c < case_count; c++) begin
      prepare_mode(c, 1'b1);
      enqueue_block(c);
    end
    wait_started();
    driver_done = 1'b1;
    while (!changer_done)
      @(posedge clk);
    write_register(ADDRESS_CTRL, {22'd0, ctrl_latest[9:8], 8'hff});
    finish_traffic("mask_mode");
  endtask

  task automatic run_reset_core();
    int small_cases [$];
    int large_cases [$];
    int big;
    int next_small;
    int ids [$];
    int block;
    longint fall;
    longint start;
    int lead;
    int resets_before;
    logic [7:0] masks [5];
    int delays [5];
    masks = '{8'h7e, 8'hf0, 8'h0f, 8'h99, 8'h3c};
    delays = '{50, 1500, 3000, 4200, -1};

    // CTRL returns to mode 0 at every reset, so only blocks whose frame is known in mode 0 are sent
    big = -1;
    for (int c = 0; c < case_count; c++)
      if (case_variant[c][0] >= 0) begin
        if (case_length[c] >= 32 && case_length[c] <= 600)
          small_cases.push_back(c);
        if (case_length[c] >= 1024)
          large_cases.push_back(c);
        if (case_length[c] == 4096 && (case_coder[case_variant[c][0]] == 1 || case_coder[case_variant[c][0]] == 2))
          if (big < 0 || case_frame_words[case_variant[c][0]] > case_frame_words[case_variant[big][0]])
            big = c;
      end
    if (big < 0 || small_cases.size() < 4 || large_cases.size() == 0)
      abort("reset_core needs a 4 KiB coded block, four small and one large block in mode 0");
    next_small = 0;

    for (int point = 0; point < 5; point++) begin
      wait_started();
      write_register(ADDRESS_CTRL, {24'd0, masks[point]});
      enqueue_block(small_cases[next_small++ % small_cases.size()]);
      enqueue_block(small_cases[next_small++ % small_cases.size()]);
      block = sent_count;
      enqueue_block(big);
      enqueue_block(small_cases[next_small++ % small_cases.size()]);
      enqueue_block(big);
      enqueue_block(small_cases[next_small++ % small_cases.size()]);
      while (sent_first_stamp[block] == NEVER)
        @(posedge clk);
      lead = point == 2 || point == 3 ? 44 : 4;
      if (delays[point] >= 0) begin
        while (cycle < sent_first_stamp[block] + delays[point] - lead)
          @(posedge clk);
      end
      else begin
        start = cycle;
        while (!(rx_words.size() >= 2 && rx_words[0][127:112] >= rx_words.size() + 20) && cycle < start + 20000)
          @(posedge clk);
        if (rx_words.size() == 0)
          fail("no frame in flight to cut with the core reset");
      end

      // AXI4-Lite traffic across the reset: a request whose acceptance drops
      // the pin, answers held through it, and requests waiting through it
      resets_before = core_reset_count;
      fall = cycle + lead;
      ids.delete();
      case (point)
        0: begin
          ids.push_back(post(1'b1, ADDRESS_ID, 32'hdeadbeef, 4'hf, fall, 0, 1'b0, CORE_AT_ACCEPT, 12));
          ids.push_back(post(1'b0, ADDRESS_CONFIG, 0, 4'hf, fall));
        end
        1: ids.push_back(post(1'b0, ADDRESS_ID, 0, 4'hf, fall, 0, 1'b0, CORE_AT_PRESENT, 12, 4));
        2: begin
          ids.push_back(post(1'b0, ADDRESS_CONFIG, 0, 4'hf, fall - 40, fall + 30));
          schedule_core_reset(fall, 12);
        end
        3: begin
          ids.push_back(post(1'b1, ADDRESS_ID, 32'h12345678, 4'hf, fall - 40, fall + 30));
          ids.push_back(post(1'b0, ADDRESS_ID, 0, 4'hf, fall + 6));
          schedule_core_reset(fall, 12);
        end
        default: begin
          ids.push_back(post(1'b1, ADDRESS_CONFIG, 32'hffffffff, 4'hf, fall));
          ids.push_back(post(1'b0, ADDRESS_CONFIG, 0, 4'hf, fall, 0, 1'b0, CORE_AT_PRESENT, 12, 6));
        end
      endcase
      start = cycle;
      while (core_reset_count == resets_before && cycle < start + 2000)
        @(posedge clk);
      if (core_reset_count == resets_before)
        abort("the core reset was never applied");
      fall = core_fall;

      // first beat offered in the first cycle after the pin rises; a large
      // block keeps its coder choice clear of the counter reads below
      enqueue_block(large_cases[point % large_cases.size()]);
      while (cycle <= fall + 16)
        @(posedge clk);
      for (int attempt = 0; attempt < 100; attempt++) begin
        int id;
        id = post(1'b0, ADDRESS_STATUS);
        wait_request(id);
        if (request_data[id][9])
          break;
        if (literal_open_stamp < request_address_stamp[id])
          fail($sformatf("s_lit_tready rose at cycle %0d, before STATUS bit 9 (read at %0d)", literal_open_stamp, request_address_stamp[id]));
        repeat (4) @(posedge clk);
      end
      expect_register(ADDRESS_BUILD_MAX, 0, "after the core reset");
      expect_register(ADDRESS_FRAMES_OUT, 0, "after the core reset");
      expect_register(ADDRESS_WORDS_OUT, 0, "after the core reset");
      for (int coder = 0; coder < 4; coder++)
        expect_register(ADDRESS_FRAMES_RAW + 4 * coder, 0, "after the core reset");
      expect_register(ADDRESS_CTRL, 32'h0ff, "after the core reset");
      foreach (ids[i]) begin
        wait_request(ids[i]);
        report_request($sformatf("core reset at cycle %0d", fall), ids[i]);
        if (point == 2 && request_response[ids[i]] !== OKAY)
          fail("a read response held across the core reset changed");
        if (point == 3 && i == 0 && request_response[ids[i]] !== OKAY)
          fail("a write response held across the core reset changed");
      end
    end

    wait_started();
    for (int k = 0; k < 6; k++)
      enqueue_block(small_cases[next_small++ % small_cases.size()]);
    enqueue_block(big);
    finish_traffic("reset_core");
  endtask

  task automatic run_reset_axil();
    int id;
    int entry;
    int next_case;
    logic [7:0] mode_bits;
    next_case = 0;

    // read cut by the reset, then a read in the first cycle after it
    for (int k = 0; k < 8 && next_case < case_count; k++)
      send_case(next_case++);
    repeat (300) @(posedge clk);
    id = post(1'b0, ADDRESS_CONFIG, 0, 4'hf, 0, NEVER, 1'b0, AT_ACCEPT, 20);
    wait_request(id);
    report_request("AXI4-Lite reset at acceptance", id);
    if (!request_aborted[id])
      fail("a read cut by the AXI4-Lite reset was answered");
    id = post(1'b0, ADDRESS_ID, 0, 4'hf, last_axil_fall_stamp + 20);
    wait_request(id);
    report_request("first cycle after the AXI4-Lite reset", id);
    if (request_address_stamp[id] == NEVER || request_response[id] !== OKAY)
      fail("the read after the AXI4-Lite reset did not complete");

    // write accepted in full before the pin falls takes effect without a response
    for (int k = 0; k < 6 && next_case < case_count; k++)
      send_case(next_case++);
    wait_started();
    while (ctrl_writes_open != 0)
      @(posedge clk);
    id = post(1'b1, ADDRESS_CTRL, {22'd0, ctrl_latest[9:8], 8'h0f}, 4'hf, 0, NEVER, 1'b0, AT_ACCEPT, 16);
    entry = -1;
    wait_request(id);
    report_request("AXI4-Lite reset at acceptance", id);
    entry = request_history[id];
    if (!request_aborted[id])
      fail("the write cut by the AXI4-Lite reset was answered");
    id = post(1'b0, ADDRESS_CTRL, 0, 4'hf, last_axil_fall_stamp + 16);
    wait_request(id);
    if (request_data[id][7:0] !== 8'h0f)
      fail($sformatf("CTRL reads %h after a write accepted before the AXI4-Lite reset", request_data[id]));
    if (entry >= 0)
      history_response[entry] = request_accept_stamp[id];

    // write data withheld: the write must not take effect
    for (int k = 0; k < 6 && next_case < case_count; k++)
      send_case(next_case++);
    wait_started();
    id = post(1'b1, ADDRESS_CTRL, {22'd0, ctrl_latest[9:8], 8'h33}, 4'hf, 0, NEVER, 1'b1, AFTER_PRESENT, 12);
    wait_request(id);
    report_request("AXI4-Lite reset with the write data withheld", id);
    id = post(1'b0, ADDRESS_CTRL, 0, 4'hf, last_axil_fall_stamp + 12);
    wait_request(id);
    if (request_data[id][7:0] !== 8'h0f)
      fail($sformatf("CTRL reads %h after a write whose data never came", request_data[id]));

    // response held when the reset comes
    for (int k = 0; k < 6 && next_case < case_count; k++)
      send_case(next_case++);
    repeat (200) @(posedge clk);
    id = post(1'b0, ADDRESS_STATUS, 0, 4'hf, 0, NEVER, 1'b0, AT_RESPONSE, 10);
    wait_request(id);
    report_request("AXI4-Lite reset at the response", id);
    if (!request_aborted[id])
      fail("a read response was taken with rready low");

    // reset with no request, then a write in the first cycle after it
    repeat (100) @(posedge clk);
    wait_started();
    while (ctrl_writes_open != 0)
      @(posedge clk);
    schedule_axil_reset(cycle + 2, 14);
    mode_bits = {6'd0, ctrl_latest[9:8]};
    id = post(1'b1, ADDRESS_CTRL, {22'd0, mode_bits[1:0], 8'hff}, 4'hf, cycle + 16);
    wait_request(id);
    report_request("first cycle after the AXI4-Lite reset", id);
    if (request_aborted[id] || request_response[id] !== OKAY)
      fail("the write after the AXI4-Lite reset did not complete");
    expect_register(ADDRESS_CTRL, {22'd0, mode_bits[1:0], 8'hff}, "after the AXI4-Lite reset");

    while (next_case < case_count)
      send_case(next_case++);
    finish_traffic("reset_axil");
  endtask

  task automatic run_registers();
    logic [31:0] value;
    int ids [$];
    int big;
    int bound;
    int slice;
    int first_short;
    longint moment;
    longint clear_address;
    longint clear_response;
    longint lower [8];
    longint upper [8];
    logic [11:0] holes [12];
    logic [11:0] read_only [13];
    logic [11:0] counters [8];
    holes = '{12'h014, 12'h018, 12'h01c, 12'h048, 12'h04c, 12'h080, 12'h100, 12'h400, 12'h7fc, 12'h800, 12'h808, 12'hffc};
    read_only = '{12'h000, 12'h004, 12'h00c, 12'h020, 12'h024, 12'h028, 12'h02c, 12'h030, 12'h034, 12'h038, 12'h03c, 12'h040,
                  12'h044};
    counters = '{12'h020, 12'h024, 12'h028, 12'h02c, 12'h030, 12'h034, 12'h038, 12'h03c};

    // reset values
    expect_register(ADDRESS_ID, ID_VALUE, "reset value");
    expect_register(ADDRESS_CONFIG, CONFIG_VALUE, "reset value");
    expect_register(ADDRESS_CTRL, 32'h0ff, "reset value");
    expect_register(ADDRESS_COUNT_CLEAR, 0, "reset value");
    wait_idle("reset value");
    check_counters("reset value");

    // address bits 1:0 are ignored
    expect_register(12'h001, ID_VALUE, "address bits 1:0");
    expect_register(12'h002, ID_VALUE, "address bits 1:0");
    expect_register(12'h007, CONFIG_VALUE, "address bits 1:0");
    expect_register(12'h00b, 32'h0ff, "address bits 1:0");

    // outside the map
    foreach (holes[i])
      expect_register(holes[i], 0, "outside the map");
    write_register(12'h808, 32'h0000_0201);
    write_register(12'h048, 32'h0000_0201);
    write_register(12'h018, 32'h0000_0201);
    write_register(12'hffc, 32'hffff_ffff);
    expect_register(ADDRESS_CTRL, 32'h0ff, "after writes outside the map");

    // read-only registers ignore writes
    foreach (read_only[i])
      write_register(read_only[i], 32'hffff_ffff);
    expect_register(ADDRESS_ID, ID_VALUE, "after a write");
    expect_register(ADDRESS_CONFIG, CONFIG_VALUE, "after a write");
    wait_idle("after a write to STATUS");
    check_counters("after writes to the counters");

    // byte strobes
    write_register(ADDRESS_CTRL, 32'h0000_03a5, 4'b0001);
    expect_register(ADDRESS_CTRL, 32'h0a5, "strobe 0001");
    write_register(ADDRESS_CTRL, 32'h0000_02f0, 4'b0010);
    expect_register(ADDRESS_CTRL, 32'h2a5, "strobe 0010");
    write_register(ADDRESS_CTRL, 32'h0000_01ff, 4'b0000);
    expect_register(ADDRESS_CTRL, 32'h2a5, "strobe 0000");
    write_register(ADDRESS_CTRL, 32'h0000_0000, 4'b1100);
    expect_register(ADDRESS_CTRL, 32'h2a5, "strobe 1100");
    write_register(12'h00a, 32'h0000_0155, 4'b0011);
    expect_register(ADDRESS_CTRL, 32'h155, "write at 00a");

    // write and read offered in the same cycle
    moment = cycle + 8;
    ids.delete();
    ids.push_back(post(1'b1, ADDRESS_CTRL, 32'h0000_02c3, 4'hf, moment));
    ids.push_back(post(1'b0, ADDRESS_CTRL, 0, 4'hf, moment));
    wait_request(ids[0]);
    wait_request(ids[1]);
    if (request_data[ids[1]] !== 32'h2c3)
      fail($sformatf("a read offered with a write to CTRL returns %h, expected 2c3", request_data[ids[1]]));
    write_register(ADDRESS_CTRL, 32'h0ff);

    // STATUS while one block is held
    big = first_case(4096, 0);
    if (big < 0)
      abort("registers needs a 4 KiB block in mode 0");
    slice = next_slice(previous_slice, 8'hff);
    enqueue_block(big);
    while (sent_first_stamp[sent_count - 1] == NEVER)
      @(posedge clk);
    repeat (300) @(posedge clk);
    expect_register(ADDRESS_STATUS, 32'h200 | (32'hff & ~(32'h1 << slice)), "STATUS with one block in the engine");
    finish_traffic("one block");

    // a build with all 256 symbols and the 11-bit limit binding, with no
    // earlier block in the slice to wait for
    bound = bound_case();
    if (bound < 0)
      abort("registers needs a Huffman block whose lengths reach 11 bits over 256 symbols");
    send_case(bound);
    finish_traffic("limit-bound block");
    read_register(ADDRESS_BUILD_MAX, value);
    if (value > BUILD_LIMIT)
      fail($sformatf("BUILD_MAX reads %0d after a block with the length limit binding, limit %0d", value, BUILD_LIMIT));

    // every short block
    first_short = count_cases_from("short");
    for (int c = first_short; c >= 0 && c < case_count && case_set[c] == "short"; c++)
      send_case(c);
    finish_traffic("short set");

    // COUNT_CLEAR writes that clear nothing
    write_register(ADDRESS_COUNT_CLEAR, 32'h1, 4'b0000);
    write_register(ADDRESS_COUNT_CLEAR, 32'h0);
    write_register(ADDRESS_COUNT_CLEAR, 32'h2);
    write_register(12'h810, 32'h1);
    check_counters("after writes that do not clear");
    expect_register(ADDRESS_COUNT_CLEAR, 0, "COUNT_CLEAR");

    // clear and read offered together
    moment = cycle + 8;
    ids.delete();
    ids.push_back(post(1'b1, ADDRESS_COUNT_CLEAR, 32'h1, 4'hf, moment));
    ids.push_back(post(1'b0, ADDRESS_BYTES_IN, 0, 4'hf, moment));
    wait_request(ids[0]);
    wait_request(ids[1]);
    if (request_data[ids[1]] !== 0)
      fail($sformatf("BYTES_IN offered with COUNT_CLEAR reads %h", request_data[ids[1]]));
    clear_model();
    check_counters("after COUNT_CLEAR");

    // clear while counting
    write_register(ADDRESS_CTRL, 32'h0ff);
    for (int c = 0; c < case_count && case_set[c] != "short"; c++)
      if (case_length[c] == 4096 && case_variant[c][0] >= 0)
        enqueue_block(c);
    for (int c = first_short; c >= 0 && c < first_short + 10 && c < case_count; c++)
      if (case_variant[c][0] >= 0)
        enqueue_block(c);
    while (model_bytes < 2000)
      @(posedge clk);
    ids.delete();
    ids.push_back(post(1'b1, ADDRESS_COUNT_CLEAR, 32'h1));
    wait_request(ids[0]);
    clear_address = request_address_stamp[ids[0]] - COUNT_SLACK;
    clear_response = request_response_stamp[ids[0]];
    wait_drained();
    wait_idle("clear while counting");
    for (int k = 0; k < 8; k++) begin
      lower[k] = 0;
      upper[k] = 0;
    end
    for (int k = 0; k < literal_log_stamp.size(); k++) begin
      if (literal_log_stamp[k] > clear_response)
        lower[2] += literal_log_bytes[k];
      if (literal_log_stamp[k] >= clear_address)
        upper[2] += literal_log_bytes[k];
    end
    for (int k = 0; k < encoded_log_stamp.size(); k++) begin
      if (encoded_log_stamp[k] > clear_response)
        lower[3] += encoded_log_words[k];
      if (encoded_log_stamp[k] >= clear_address)
        upper[3] += encoded_log_words[k];
    end
    for (int b = 0; b < sent_count; b++) begin
      if (sent_first_stamp[b] == NEVER || sent_frame_stamp[b] == NEVER)
        continue;
      if (sent_first_stamp[b] > clear_response) begin
        lower[0]++;
        lower[4 + sent_coder[b]]++;
      end
      if (sent_last_stamp[b] >= clear_address)
        upper[0]++;
      if (sent_frame_stamp[b] > clear_response)
        lower[1]++;
      if (sent_frame_stamp[b] >= clear_address) begin
        upper[1]++;
        upper[4 + sent_coder[b]]++;
      end
    end
    foreach (counters[k]) begin
      read_register(counters[k], value);
      if (value < lower[k] || value > upper[k])
        fail($sformatf("counter %h reads %0d after a clear while counting, expected %0d to %0d", counters[k], value, lower[k], upper[k]));
    end
    if (upper[2] == lower[2])
      fail("the clear while counting did not overlap the literal stream");
    expect_register(ADDRESS_KEEP_ERRORS, 0, "after a clear while counting");

    // exact counts after a clear at rest
    write_register(ADDRESS_COUNT_CLEAR, 32'h1);
    clear_model();
    check_counters("after a clear at rest");
    for (int c = first_short; c >= 0 && c < first_short + 12 && c < case_count; c++)
      send_case(c);
    send_case(big);
    finish_traffic("after a clear at rest");
  endtask

  // malformed beats taken from the log entry first on, by the time a read was
  // accepted (less the counters' slack) and by the time it was answered
  task automatic read_keep_errors(string what, int first, longint present, output logic [31:0] value);
    int id;
    longint lower;
    longint upper;
    id = post(1'b0, ADDRESS_KEEP_ERRORS, 0, 4'hf, present);
    wait_request(id);
    if (request_response[id] !== OKAY)
      fail($sformatf("%s: KEEP_ERRORS read answered with %0d", what, request_response[id]));
    value = request_data[id];
    lower = 0;
    upper = 0;
    for (int k = first; k < literal_log_stamp.size(); k++) begin
      if (literal_log_stamp[k] <= request_accept_stamp[id] - COUNT_SLACK)
        lower += literal_log_malformed[k];
      if (literal_log_stamp[k] <= request_response_stamp[id])
        upper += literal_log_malformed[k];
    end
    $display("%s: KEEP_ERRORS reads %0d at cycle %0d, %0d to %0d malformed beats taken", what, value,
             request_accept_stamp[id], lower, upper);
    if (value < lower || value > upper)
      fail($sformatf("%s: KEEP_ERRORS reads %0d, expected %0d to %0d", what, value, lower, upper));
  endtask

  task automatic run_keep_errors();
    int first;
    int id;
    int boundary;
    int malformed;
    int resets_before;
    longint kept_bytes;
    longint kept_errors;
    longint offset;
    longint offsets [$];
    logic [31:0] bytes;
    logic [31:0] errors;
    if (group_first.size() != 7)
      abort("keep_errors needs seven beat groups in tests/cases/keep.beats.hex");
    next_keep_case = count_cases_from("keep");

    // every kind of malformed beat, read while the count moves
    first = literal_log_stamp.size();
    enqueue_group(0);
    malformed = model_keep_errors;
    foreach (beat_queue[i])
      malformed += beat_queue[i].malformed;
    for (int part = 1; part < 4; part++) begin
      while (model_keep_errors < malformed * part / 4)
        @(posedge clk);
      read_keep_errors("in mid-traffic", first, 0, errors);
      if (errors == 0 || errors == malformed)
        fail($sformatf("KEEP_ERRORS reads %0d with beats still to come", errors));
    end
    finish_traffic("malformed beats");

    // COUNT_CLEAR in the middle of a group of malformed beats. BYTES_IN shows
    // which beats the clear dropped, and KEEP_ERRORS must have dropped the same.
    // The beats of a group keep the phase of their first take, so a pause of
    // two cycles is put in where needed to take them on even cycles for every
    // other clear and on odd cycles for the rest.
    for (int k = 0; k < 4; k++) begin
      write_register(ADDRESS_COUNT_CLEAR, 32'h1);
      clear_model();
      first = literal_log_stamp.size();
      enqueue_group(1 + k);
      while (literal_log_stamp.size() < first + 36)
        @(posedge clk);
      if (last_literal_take % 2 != k % 2)
        pause_next = 2;
      while (literal_log_stamp.size() < first + 40)
        @(posedge clk);
      id = post(1'b1, ADDRESS_COUNT_CLEAR, 32'h1);
      wait_request(id);
      wait_drained();
      wait_idle("clear against a count");
      read_register(ADDRESS_BYTES_IN, bytes);
      read_register(ADDRESS_KEEP_ERRORS, errors);
      kept_bytes = 0;
      kept_errors = 0;
      boundary = -1;
      for (int i = literal_log_stamp.size(); i >= first; i--) begin
        if (i < literal_log_stamp.size()) begin
          kept_bytes += literal_log_bytes[i];
          kept_errors += literal_log_malformed[i];
        end
        if (kept_bytes == bytes) begin
          boundary = i;
          break;
        end
      end
      if (boundary <= first || boundary >= literal_log_stamp.size()) begin
        fail($sformatf("BYTES_IN reads %0d after a clear in mid-group, which no beat boundary inside the group gives", bytes));
        continue;
      end
      offset = request_accept_stamp[id] - literal_log_stamp[boundary - 1];
      $display("clear %0d: accepted %0d cycles after the last beat that it dropped, %0d cycles before the next; BYTES_IN %0d, KEEP_ERRORS %0d",
               k, offset, literal_log_stamp[boundary] - request_accept_stamp[id], bytes, errors);
      if (errors != kept_errors)
        fail($sformatf("clear %0d: KEEP_ERRORS reads %0d, but BYTES_IN keeps %0d malformed beats", k, errors, kept_errors));
      if (literal_log_stamp[boundary] - literal_log_stamp[boundary - 1] == 2 && !(offset inside {offsets}))
        offsets.push_back(offset);
    end

    // Where the beats around the clear are two cycles apart, two offsets
    // between the clear and the last beat dropped mean that one clear landed
    // in the cycle of that beat's count.
    if (offsets.size() < 2)
      fail($sformatf("the clears met the beats at %0d offsets only, so none is known to share a cycle with a count", offsets.size()));
    write_register(ADDRESS_COUNT_CLEAR, 32'h1);
    clear_model();

    // core reset while malformed beats are counted, a read in the first cycle
    // after it ends, and a malformed beat offered as the pin rises
    enqueue_group(5);
    while (model_keep_errors < 60)
      @(posedge clk);
    resets_before = core_reset_count;
    schedule_core_reset(cycle + 2, 12);
    while (core_reset_count == resets_before)
      @(posedge clk);
    first = literal_log_stamp.size();
    enqueue_group(6);
    $display("core reset from cycle %0d to %0d", core_fall, core_fall + 12);
    read_keep_errors("first cycle after the core reset", first, core_fall + 12 + 4, errors);
    finish_traffic("keep_errors");
  endtask

  // main sequence

  initial begin : main
    int seed;
    decoder = new();
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ seed;

    case (test_name)
      "workload": begin
        cycle_limit = 100000;
        load_set("workload");
      end
      "idle": begin
        cycle_limit = 30000;
        load_set("short");
      end
      "two_slice": begin
        cycle_limit = 60000;
        load_set("workload");
      end
      "one_slice": begin
        cycle_limit = 40000;
        load_set("workload");
      end
      "mixed": begin
        cycle_limit = 120000;
        load_set("mixed");
      end
      "merge": begin
        cycle_limit = 30000;
        load_set("merge");
        load_set("reader");
      end
      "keep_errors": begin
        cycle_limit = 150000;
        load_set("keep");
        load_beats("keep");
      end
      "backpressure", "mask_mode", "reset_core", "reset_axil", "registers": begin
        cycle_limit = 150000;
        load_set("mixed");
        load_set("short");
      end
      default:
        abort($sformatf("unknown test %s", test_name));
    endcase
    check_cases();

    while (cycle <= INITIAL_RESET + 8)
      @(posedge clk);

    case (test_name)
      "workload": run_workload();
      "idle": run_idle();
      "two_slice": run_two_slice();
      "one_slice": run_one_slice();
      "mixed": run_mixed();
      "merge": run_merge();
      "backpressure": run_backpressure();
      "mask_mode": run_mask_mode();
      "reset_core": run_reset_core();
      "reset_axil": run_reset_axil();
      "registers": run_registers();
      "keep_errors": run_keep_errors();
      default: ;
    endcase
    check_memories();
    finish_run();
  end

endmodule
