module enc_input_buffer #(
  parameter LANES = 2
) (
  input                    clk,
  input                    rst_n,
  input                    scan_en,
  input                    wr_valid,
  input                    wr_slot,
  input  [7:0]             wr_index,
  input  [127:0]           wr_data,
  input  [LANES-1:0]       enc_req,
  input  [LANES-1:0]       enc_slot,
  input  [LANES*9-1:0]     enc_addr,
  output [LANES-1:0]       enc_gnt,
  output [LANES-1:0]       enc_rvalid,
  output [LANES*64-1:0]    enc_rdata,
  input  [LANES-1:0]       cnt_req,
  input  [LANES-1:0]       cnt_slot,
  input  [LANES*9-1:0]     cnt_addr,
  output [LANES-1:0]       cnt_gnt,
  output [LANES-1:0]       cnt_rvalid,
  output [LANES*64-1:0]    cnt_rdata,
  input                    drn_req,
  input                    drn_slot,
  input  [7:0]             drn_addr,
  output                   drn_gnt,
  output                   drn_rvalid,
  output [127:0]           drn_rdata
);

  wire [3:0]         sram_ce;
  wire [3:0]         sram_we;
  wire [4*8-1:0]     sram_addr;
  wire [4*64-1:0]    sram_rdata;
  wire [4*LANES-1:0] encode_grant_at;
  wire [4*LANES-1:0] count_grant_at;

  wire [4*64-1:0]    data_q;
  reg  [3:0]         read_q;

  reg  [LANES-1:0]   encode_valid_1;
  reg  [LANES-1:0]   encode_valid_2;
  reg  [LANES*2-1:0] encode_bank_1;
  reg  [LANES*2-1:0] encode_bank_2;
  reg  [LANES-1:0]   count_valid_1;
  reg  [LANES-1:0]   count_valid_2;
  reg  [LANES*2-1:0] count_bank_1;
  reg  [LANES*2-1:0] count_bank_2;
  reg                drain_valid_1;
  reg                drain_valid_2;
  reg                drain_pair_1;
  reg                drain_pair_2;

  wire write_drain_clash = wr_valid & (wr_index[0] == drn_addr[0]);
  wire control_gclk;
  wire control_enable = ~rst_n | wr_valid | drn_req | (|enc_req) | (|cnt_req) | (|read_q)
                      | (|encode_valid_1) | (|encode_valid_2) | (|count_valid_1) | (|count_valid_2)
                      | drain_valid_1 | drain_valid_2;

  enc_clock_gate u_control_gate (
    .clk     (clk),
    .enable  (control_enable),
    .scan_en (scan_en),
    .gclk    (control_gclk)
  );

  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : gen_bank
      wire       pair = (bank >= 2);
      wire       write_hit = wr_valid & (wr_index[0] == pair);
      wire       drain_hit = drn_req & (drn_addr[0] == pair);
      reg  [1:0] encode_pointer;
      reg  [1:0] count_pointer;
      reg  [LANES-1:0] encode_hit;
      reg  [LANES-1:0] count_hit;
      reg  [LANES-1:0] encode_choice;
      reg  [LANES-1:0] count_choice;
      reg        encode_found;
      reg        count_found;
      reg        encode_turn;
      reg        count_turn;
      reg  [7:0] encode_row;
      reg  [7:0] count_row;
      reg  [1:0] encode_after;
      reg  [1:0] count_after;
      wire       gclk;
      reg [63:0] bank_data;
      integer    offset;
      integer    lane;

      // round robin within each reader class, from the lane after the last one served
      always @* begin
        encode_choice = {LANES{1'b0}};
        count_choice = {LANES{1'b0}};
        encode_found = 1'b0;
        count_found = 1'b0;
        encode_row = 8'd0;
        count_row = 8'd0;
        encode_after = 2'd0;
        count_after = 2'd0;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
          encode_hit[lane] = enc_req[lane] & (enc_addr[lane*9 +: 2] == bank);
          count_hit[lane] = cnt_req[lane] & (cnt_addr[lane*9 +: 2] == bank);
        end
        for (offset = 0; offset < LANES; offset = offset + 1) begin
          for (lane = 0; lane < LANES; lane = lane + 1) begin
            encode_turn = ({30'd0, encode_pointer} + offset == lane) | ({30'd0, encode_pointer} + offset == lane + LANES);
            count_turn = ({30'd0, count_pointer} + offset == lane) | ({30'd0, count_pointer} + offset == lane + LANES);
            if (!encode_found && encode_turn && encode_hit[lane]) begin
              encode_found = 1'b1;
              encode_choice[lane] = 1'b1;
              encode_row = {enc_slot[lane], enc_addr[lane*9+2 +: 7]};
              encode_after = (lane + 1 < LANES) ? lane[1:0] + 2'd1 : 2'd0;
            end
            if (!count_found && count_turn && count_hit[lane]) begin
              count_found = 1'b1;
              count_choice[lane] = 1'b1;
              count_row = {cnt_slot[lane], cnt_addr[lane*9+2 +: 7]};
              count_after = (lane + 1 < LANES) ? lane[1:0] + 2'd1 : 2'd0;
            end
          end
        end
      end

      wire encode_wins = ~write_hit & ~drain_hit & encode_found;
      wire count_wins = ~write_hit & ~drain_hit & ~encode_found & count_found;

      assign encode_grant_at[bank*LANES +: LANES] = encode_wins ? encode_choice : {LANES{1'b0}};
      assign count_grant_at[bank*LANES +: LANES] = count_wins ? count_choice : {LANES{1'b0}};

      assign sram_ce[bank] = write_hit | drain_hit | encode_found | count_found;
      assign sram_we[bank] = write_hit;
      assign sram_addr[bank*8 +: 8] = write_hit ? {wr_slot, wr_index[7:1]}
                                    : drain_hit ? {drn_slot, drn_addr[7:1]}
                                    : encode_found ? encode_row
                                    : count_row;

      always @(posedge control_gclk) begin
        if (!rst_n) begin
          encode_pointer <= 2'd0;
          count_pointer <= 2'd0;
        end else begin
          if (encode_wins)
            encode_pointer <= encode_after;
          if (count_wins)
            count_pointer <= count_after;
        end
      end

      enc_sram_256x64 u_sram (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .ce      (sram_ce[bank]),
        .we      (sram_we[bank]),
        .addr    (sram_addr[bank*8 +: 8]),
        .wdata   (wr_data[(bank % 2)*64 +: 64]),
        .rdata   (sram_rdata[bank*64 +: 64])
      );

      // output register, clocked only in the cycle after a read
      enc_clock_gate u_data_gate (
        .clk     (clk),
        .enable  (read_q[bank] | ~rst_n),
        .scan_en (scan_en),
        .gclk    (gclk)
      );

      always @(posedge gclk)
        bank_data <= sram_rdata[bank*64 +: 64];

      assign data_q[bank*64 +: 64] = bank_data;
    end
  endgenerate

  // return path tracking
  genvar reader;
  generate
    for (reader = 0; reader < LANES; reader = reader + 1) begin : gen_reader
      wire [3:0] encode_grants;
      wire [3:0] count_grants;
      assign encode_grants[0] = encode_grant_at[0*LANES + reader];
      assign encode_grants[1] = encode_grant_at[1*LANES + reader];
      assign encode_grants[2] = encode_grant_at[2*LANES + reader];
      assign encode_grants[3] = encode_grant_at[3*LANES + reader];
      assign count_grants[0] = count_grant_at[0*LANES + reader];
      assign count_grants[1] = count_grant_at[1*LANES + reader];
      assign count_grants[2] = count_grant_at[2*LANES + reader];
      assign count_grants[3] = count_grant_at[3*LANES + reader];
      assign enc_gnt[reader] = |encode_grants;
      assign cnt_gnt[reader] = |count_grants;
      assign enc_rdata[reader*64 +: 64] = data_q[encode_bank_2[reader*2 +: 2]*64 +: 64];
      assign cnt_rdata[reader*64 +: 64] = data_q[count_bank_2[reader*2 +: 2]*64 +: 64];
    end
  endgenerate

  assign drn_gnt = drn_req & ~write_drain_clash;
  assign enc_rvalid = encode_valid_2;
  assign cnt_rvalid = count_valid_2;
  assign drn_rvalid = drain_valid_2;
  assign drn_rdata = drain_pair_2 ? data_q[255:128] : data_q[127:0];

  always @(posedge control_gclk) begin
    if (!rst_n) begin
      read_q <= 4'd0;
      encode_valid_1 <= {LANES{1'b0}};
      encode_valid_2 <= {LANES{1'b0}};
      count_valid_1 <= {LANES{1'b0}};
      count_valid_2 <= {LANES{1'b0}};
      drain_valid_1 <= 1'b0;
      drain_valid_2 <= 1'b0;
    end else begin
      read_q <= sram_ce & ~sram_we;
      encode_valid_1 <= enc_req & enc_gnt;
      encode_valid_2 <= encode_valid_1;
      count_valid_1 <= cnt_req & cnt_gnt;
      count_valid_2 <= count_valid_1;
      drain_valid_1 <= drn_gnt;
      drain_valid_2 <= drain_valid_1;
    end
  end

  integer lane_index;

  always @(posedge control_gclk) begin
    for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1) begin
      encode_bank_1[lane_index*2 +: 2] <= enc_addr[lane_index*9 +: 2];
      count_bank_1[lane_index*2 +: 2] <= cnt_addr[lane_index*9 +: 2];
    end
    encode_bank_2 <= encode_bank_1;
    count_bank_2 <= count_bank_1;
    drain_pair_1 <= drn_addr[0];
    drain_pair_2 <= drain_pair_1;
  end

endmodule
