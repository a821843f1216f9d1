// Bank crossbar between the lanes, the flip trial unit and the reliability and syndrome banks.
module ppu_bank_xbar import ppu_pkg::*; (
  input  logic                                clk,
  input  logic                                reset,
  input  logic [LANES-1:0]                    priority_lane,   // one-hot, first among equal backlogs
  input  logic [LANES-1:0][2:0]               lane_backlog,    // steps waiting in each lane

  // SYNDROME READS
  input  logic                                syn_hold,
  input  logic [LANES-1:0]                    syn_req_valid,
  input  logic [LANES-1:0][SYN_BANKS-1:0]     syn_req_bank,
  input  logic [LANES-1:0][4:0]               syn_req_word,
  output logic [LANES-1:0]                    syn_grant,
  output logic [SYN_BANKS-1:0][15:0]          syn_data,

  // SYNDROME WRITES
  input  logic [SYN_BANKS-1:0]                syn_write,
  input  logic [SYN_BANKS-1:0][4:0]           syn_write_word,
  input  logic [SYN_BANKS-1:0][15:0]          syn_write_data,
  input  logic [SYN_BANKS-1:0][15:0]          syn_write_mask,

  // RELIABILITY READS
  input  logic [LANES-1:0]                    rel_req_valid,
  input  logic [LANES-1:0][REL_BANKS-1:0]     rel_req_bank,
  input  logic [LANES-1:0][7:0]               rel_req_addr,
  input  logic [LANES-1:0][3:0]               rel_req_field,
  output logic [LANES-1:0]                    rel_grant,
  output logic [REL_BANKS-1:0][3:0]           rel_field,

  // FLIPS
  input  logic                                flip_read,
  input  logic [REL_BANKS-1:0]                flip_read_bank,
  input  logic [7:0]                          flip_read_addr,
  input  logic                                flip_write,
  input  logic [REL_BANKS-1:0]                flip_write_bank,
  input  logic [7:0]                          flip_write_addr,
  input  logic [3:0]                          flip_write_field,

  // BANKS
  output logic [REL_BANKS-1:0]                rel_en,
  output logic [REL_BANKS-1:0]                rel_we,
  output logic [REL_BANKS-1:0][7:0]           rel_addr,
  output logic [REL_BANKS-1:0][63:0]          rel_wdata,
  input  logic [REL_BANKS-1:0][63:0]          rel_rdata,
  output logic [SYN_BANKS-1:0]                syn_rd_en,
  output logic [SYN_BANKS-1:0][4:0]           syn_rd_addr,
  input  logic [SYN_BANKS-1:0][15:0]          syn_rd_data,
  output logic [SYN_BANKS-1:0]                syn_wr_en,
  output logic [SYN_BANKS-1:0][4:0]           syn_wr_addr,
  output logic [SYN_BANKS-1:0][15:0]          syn_wr_data,
  output logic [SYN_BANKS-1:0][15:0]          syn_wr_mask
);

  localparam int LW = (LANES > 1) ? $clog2(LANES) : 1;

  // PRIORITY ORDER
  // ahead[p][m] is set when lane p is served before lane m: a larger backlog first, so that the lane
  // holding back the lockstep catches up, then the rotating order from priority_lane. The matrix is
  // registered and follows its inputs one cycle late, which only costs fairness.
  logic [LW-1:0]               first_lane;
  logic [LANES-1:0][LANES-1:0] ahead;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_lane <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (priority_lane[l]) begin
          first_lane <= LW'(l);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < LANES; p++) begin
      for (int m = 0; m < LANES; m++) begin
        if (lane_backlog[p] != lane_backlog[m]) begin
          ahead[p][m] <= lane_backlog[p] > lane_backlog[m];
        end else begin
          ahead[p][m] <= ((p - int'(first_lane) + LANES) % LANES) < ((m - int'(first_lane) + LANES) % LANES);
        end
      end
    end
  end

  // SYNDROME READ ARBITRATION
  // The winner of a bank is the first requester in priority order. Every lane asking for the same word
  // of that bank is granted with it and shares the access. A lane holds its bank select at zero while
  // it has no request, so the select alone says who asks. The bank addresses follow the requests alone,
  // and the hold and the undo writes only gate the grants and the read enables.
  // A bank that an undo writes takes no read in that cycle, since the macro gives no read data when
  // both ports take one word on one edge. Commit writes are covered by syn_hold, which stops every read.
  logic [LANES-1:0][SYN_BANKS-1:0] syn_ask;
  logic [SYN_BANKS-1:0][LANES-1:0] syn_first;      // the lane that a bank serves
  logic [LANES-1:0][LANES-1:0]     syn_same_bank;
  logic [LANES-1:0][LANES-1:0]     syn_same_word;
  logic [LANES-1:0]                syn_win;
  logic [LANES-1:0]                syn_open;       // neither held nor written
  logic [SYN_BANKS-1:0]            syn_asked;
  logic [SYN_BANKS-1:0]            syn_read;
  logic [SYN_BANKS-1:0][4:0]       syn_read_word;

  always_comb begin
    for (int m = 0; m < LANES; m++) begin
      syn_ask[m] = syn_req_bank[m];
      syn_open[m] = !syn_hold && ((syn_req_bank[m] & syn_write) == '0);
    end
    for (int p = 0; p < LANES; p++) begin
      for (int m = 0; m < LANES; m++) begin
        syn_same_bank[p][m] = |(syn_req_bank[p] & syn_req_bank[m]);
        syn_same_word[p][m] = syn_same_bank[p][m] && (syn_req_word[p] == syn_req_word[m]);
      end
    end
    for (int b = 0; b < SYN_BANKS; b++) begin
      syn_asked[b] = 1'b0;
      syn_read_word[b] = '0;
      for (int m = 0; m < LANES; m++) begin
        syn_first[b][m] = syn_ask[m][b];
        for (int p = 0; p < LANES; p++) begin
          if (p != m && ahead[p][m] && syn_ask[p][b]) begin
            syn_first[b][m] = 1'b0;
          end
        end
        syn_asked[b] = syn_asked[b] || syn_ask[m][b];
        if (syn_first[b][m]) begin
          syn_read_word[b] = syn_read_word[b] | syn_req_word[m];
        end
      end
      syn_read[b] = syn_asked[b] && !syn_hold && !syn_write[b];
    end
    for (int m = 0; m < LANES; m++) begin
      syn_win[m] = syn_req_valid[m];
      for (int p = 0; p < LANES; p++) begin
        if (p != m && ahead[p][m] && syn_same_bank[p][m]) begin
          syn_win[m] = 1'b0;
        end
      end
    end
    for (int l = 0; l < LANES; l++) begin
      syn_grant[l] = 1'b0;
      for (int m = 0; m < LANES; m++) begin
        if (syn_win[m] && syn_same_word[l][m]) begin
          syn_grant[l] = syn_open[l];
        end
      end
    end
  end

  // RELIABILITY READ ARBITRATION
  // Lanes rarely meet on a reliability word, so these reads are not merged. Each bank then serves one
  // lane a cycle, and its field is chosen here once for whichever lane reads it. The bank side picks its
  // lane from the requests of that bank alone, which keeps the lane matrix off the address path. As for
  // the syndrome reads, a lane's bank select is zero while it has no request.
  logic [LANES-1:0][LANES-1:0]     rel_same_bank;
  logic [LANES-1:0][REL_BANKS-1:0] rel_ask;
  logic [REL_BANKS-1:0][LANES-1:0] rel_first;      // the lane that a bank serves
  logic [REL_BANKS-1:0]            rel_read;
  logic [REL_BANKS-1:0][7:0]       rel_read_addr;
  logic [REL_BANKS-1:0][3:0]       rel_read_field;

  always_comb begin
    for (int m = 0; m < LANES; m++) begin
      rel_ask[m] = rel_req_bank[m];
    end
    for (int p = 0; p < LANES; p++) begin
      for (int m = 0; m < LANES; m++) begin
        rel_same_bank[p][m] = |(rel_req_bank[p] & rel_req_bank[m]);
      end
    end
    for (int m = 0; m < LANES; m++) begin
      rel_grant[m] = rel_req_valid[m];
      for (int p = 0; p < LANES; p++) begin
        if (p != m && ahead[p][m] && rel_same_bank[p][m]) begin
          rel_grant[m] = 1'b0;
        end
      end
    end
    for (int b = 0; b < REL_BANKS; b++) begin
      rel_read[b] = 1'b0;
      rel_read_addr[b] = '0;
      rel_read_field[b] = '0;
      for (int m = 0; m < LANES; m++) begin
        rel_first[b][m] = rel_ask[m][b];
        for (int p = 0; p < LANES; p++) begin
          if (p != m && ahead[p][m] && rel_ask[p][b]) begin
            rel_first[b][m] = 1'b0;
          end
        end
        rel_read[b] = rel_read[b] || rel_ask[m][b];
        if (rel_first[b][m]) begin
          rel_read_addr[b] = rel_read_addr[b] | rel_req_addr[m];
          rel_read_field[b] = rel_read_field[b] | rel_req_field[m];
        end
      end
    end
  end

  // SYNDROME BANK REGISTERS
  logic [SYN_BANKS-1:0] syn_rd_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      syn_rd_en <= '0;
      syn_wr_en <= '0;
      syn_rd_done <= '0;
    end else begin
      syn_rd_en <= syn_read;
      syn_wr_en <= syn_write;
      syn_rd_done <= syn_rd_en;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < SYN_BANKS; b++) begin
      if (syn_asked[b]) begin
        syn_rd_addr[b] <= syn_read_word[b];
      end
      if (syn_write[b]) begin
        syn_wr_addr[b] <= syn_write_word[b];
        syn_wr_data[b] <= syn_write_data[b];
        syn_wr_mask[b] <= syn_write_mask[b];
      end
      if (syn_rd_done[b]) begin
        syn_data[b] <= syn_rd_data[b];
      end
    end
  end

  // LANE READ STAGE
  // A lane read is registered once before it reaches the bank registers, so that the arbitration has a
  // cycle of its own. A grant in cycle g has its field in rel_field in cycle g + 4.
  logic [REL_BANKS-1:0]      lane_read;
  logic [REL_BANKS-1:0][7:0] lane_read_addr;
  logic [REL_BANKS-1:0][3:0] lane_read_field;

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_read <= '0;
    end else begin
      lane_read <= rel_read;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < REL_BANKS; b++) begin
      if (rel_read[b]) begin
        lane_read_addr[b] <= rel_read_addr[b];
        lane_read_field[b] <= rel_read_field[b];
      end
    end
  end

  // RELIABILITY BANK REGISTERS
  // A flip writes back the word that its read left in rel_data, with the hard decision of one field
  // inverted. The flip trial unit keeps that word in place until the write. Lanes read these banks only
  // while they expand and flips come only in the trial phase, so a lane read shares the first select of
  // the address with the flip write.
  logic [REL_BANKS-1:0][63:0] rel_data;
  logic [REL_BANKS-1:0][3:0]  field_sent;
  logic [REL_BANKS-1:0][3:0]  field_read;
  logic [REL_BANKS-1:0][3:0]  field_held;
  logic [REL_BANKS-1:0] rel_rd_done;
  logic [REL_BANKS-1:0] rel_read_any;
  logic [REL_BANKS-1:0] rel_write_any;
  logic [REL_BANKS-1:0][11:0] flip_field;   // one copy per bank, placed with the bank
  logic [REL_BANKS-1:0][59:0] flip_mask;

  always_comb begin
    for (int b = 0; b < REL_BANKS; b++) begin
      rel_read_any[b] = lane_read[b] || (flip_read && flip_read_bank[b]);
      rel_write_any[b] = flip_write && flip_write_bank[b];
      for (int f = 0; f < 12; f++) begin
        flip_mask[b][5 * f +: 5] = {flip_field[b][f], 4'd0};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rel_en <= '0;
      rel_we <= '0;
      rel_rd_done <= '0;
    end else begin
      rel_en <= rel_read_any | rel_write_any;
      rel_we <= rel_write_any;
      rel_rd_done <= rel_en & ~rel_we;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < REL_BANKS; b++) begin
      if (rel_write_any[b]) begin
        for (int f = 0; f < 12; f++) begin
          flip_field[b][f] <= (flip_write_field == 4'(f));
        end
      end
      if (lane_read[b] || rel_write_any[b]) begin
        rel_addr[b] <= lane_read[b] ? lane_read_addr[b] : flip_write_addr;
      end else if (flip_read && flip_read_bank[b]) begin
        rel_addr[b] <= flip_read_addr;
      end
      if (lane_read[b]) begin
        field_sent[b] <= lane_read_field[b];
      end
      field_read[b] <= field_sent[b];
      if (rel_rd_done[b]) begin
        rel_data[b] <= rel_rdata[b];
        field_held[b] <= field_read[b];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < REL_BANKS; b++) begin
      rel_field[b] = '0;
      for (int f = 0; f < 12; f++) begin
        if (field_held[b] == 4'(f)) begin
          rel_field[b] = rel_data[b][5 * f +: 4];
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < REL_BANKS; b++) begin
      rel_wdata[b] = {4'd0, rel_data[b][59:0] ^ flip_mask[b]};
    end
  end

  // CHECKS
  // The registers hold power-up values until the first reset, so the checks wait for it.
`ifndef SYNTHESIS
  logic        checks_armed = 1'b0;
  logic        syn_bank_share;
  int unsigned bank_share_hits = 0;

  always @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  // No read reaches a syndrome bank in the cycle after a hold. A read granted after a commit then meets
  // its bank one edge after the commit's second write.
  assert property (@(posedge clk) disable iff (reset || !checks_armed) syn_hold |=> (syn_rd_en == '0))
    else $error("syndrome read enabled in the cycle after a hold");

  for (genvar b = 0; b < REL_BANKS; b++) begin : g_rel_check
    assert property (@(posedge clk) disable iff (reset || !checks_armed)
        !(lane_read[b] && (rel_write_any[b] || (flip_read && flip_read_bank[b]))))
      else $error("lane read and flip meet on reliability bank %0d", b);
  end

  for (genvar m = 0; m < LANES; m++) begin : g_select_check
    assert property (@(posedge clk) disable iff (reset || !checks_armed)
        !syn_req_valid[m] |-> (syn_req_bank[m] == '0))
      else $error("lane %0d selects a syndrome bank without a request", m);
    assert property (@(posedge clk) disable iff (reset || !checks_armed)
        !rel_req_valid[m] |-> (rel_req_bank[m] == '0))
      else $error("lane %0d selects a reliability bank without a request", m);
  end

  // BANK SHARE COVER
  // Lane 0 is refused because lane 1 or 3 holds its bank, while lane 2 is granted the same word index in
  // another bank. The bench simulator counts no cover property, so the hits are also counted here and
  // printed when the simulation ends.
  assign syn_bank_share = syn_req_valid[0] && !syn_grant[0] && syn_grant[2] && !syn_same_bank[0][2]
                          && (syn_req_word[0] == syn_req_word[2])
                          && ((syn_grant[1] && syn_same_bank[1][0]) || (syn_grant[3] && syn_same_bank[3][0]));

  bank_share: cover property (@(posedge clk) disable iff (reset || !checks_armed) syn_bank_share);

  always @(posedge clk) begin
    if (checks_armed && !reset && syn_bank_share) begin
      bank_share_hits <= bank_share_hits + 1;
    end
  end

  final begin
    $display("COVER bank_share %0d", bank_share_hits);
  end
`endif

endmodule
