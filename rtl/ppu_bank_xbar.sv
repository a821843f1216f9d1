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
  // of that bank is granted with it and shares the access. A read of the word that an undo writes in the
  // same cycle waits a cycle: the macro gives no read data when both ports take one word on one edge.
  // Commit writes need no such test, because syn_hold stops every read while they are written.
  logic [LANES-1:0][LANES-1:0] syn_same_bank;
  logic [LANES-1:0][LANES-1:0] syn_same_word;
  logic [LANES-1:0]            syn_collide;
  logic [LANES-1:0]            syn_ask;
  logic [LANES-1:0]            syn_win;
  logic [SYN_BANKS-1:0]        syn_read;
  logic [SYN_BANKS-1:0][4:0]   syn_read_word;

  always_comb begin
    for (int m = 0; m < LANES; m++) begin
      syn_collide[m] = 1'b0;
      for (int b = 0; b < SYN_BANKS; b++) begin
        if (syn_req_bank[m][b] && syn_write[b] && syn_write_word[b] == syn_req_word[m]) begin
          syn_collide[m] = 1'b1;
        end
      end
      syn_ask[m] = syn_req_valid[m] && !syn_hold && !syn_collide[m];
    end
    for (int p = 0; p < LANES; p++) begin
      for (int m = 0; m < LANES; m++) begin
        syn_same_bank[p][m] = |(syn_req_bank[p] & syn_req_bank[m]);
        syn_same_word[p][m] = syn_same_bank[p][m] && (syn_req_word[p] == syn_req_word[m]);
      end
    end
    for (int m = 0; m < LANES; m++) begin
      syn_win[m] = syn_ask[m];
      for (int p = 0; p < LANES; p++) begin
        if (p != m && ahead[p][m] && syn_ask[p] && syn_same_bank[p][m]) begin
          syn_win[m] = 1'b0;
        end
      end
    end
    for (int l = 0; l < LANES; l++) begin
      syn_grant[l] = 1'b0;
      for (int m = 0; m < LANES; m++) begin
        if (syn_win[m] && syn_same_word[l][m]) begin
          syn_grant[l] = syn_ask[l];
        end
      end
    end
    for (int b = 0; b < SYN_BANKS; b++) begin
      syn_read[b] = 1'b0;
      syn_read_word[b] = '0;
      for (int m = 0; m < LANES; m++) begin
        if (syn_win[m] && syn_req_bank[m][b]) begin
          syn_read[b] = 1'b1;
          syn_read_word[b] = syn_read_word[b] | syn_req_word[m];
        end
      end
    end
  end

  // RELIABILITY READ ARBITRATION
  // Lanes rarely meet on a reliability word, so these reads are not merged. Each bank then serves one
  // lane a cycle, and its field is chosen here once for whichever lane reads it.
  logic [LANES-1:0][LANES-1:0] rel_same_bank;
  logic [REL_BANKS-1:0]        rel_read;
  logic [REL_BANKS-1:0][7:0]   rel_read_addr;
  logic [REL_BANKS-1:0][3:0]   rel_read_field;

  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      for (int m = 0; m < LANES; m++) begin
        rel_same_bank[p][m] = |(rel_req_bank[p] & rel_req_bank[m]);
      end
    end
    for (int m = 0; m < LANES; m++) begin
      rel_grant[m] = rel_req_valid[m];
      for (int p = 0; p < LANES; p++) begin
        if (p != m && ahead[p][m] && rel_req_valid[p] && rel_same_bank[p][m]) begin
          rel_grant[m] = 1'b0;
        end
      end
    end
    for (int b = 0; b < REL_BANKS; b++) begin
      rel_read[b] = 1'b0;
      rel_read_addr[b] = '0;
      rel_read_field[b] = '0;
      for (int m = 0; m < LANES; m++) begin
        if (rel_grant[m] && rel_req_bank[m][b]) begin
          rel_read[b] = 1'b1;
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
      if (syn_read[b]) begin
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

  // RELIABILITY BANK REGISTERS
  // A flip writes back the word that its read left in rel_data, with the hard decision of one field
  // inverted. The flip trial unit keeps that word in place until the write.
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
      rel_read_any[b] = rel_read[b] || (flip_read && flip_read_bank[b]);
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
      if (rel_write_any[b]) begin
        rel_addr[b] <= flip_write_addr;
      end else if (flip_read && flip_read_bank[b]) begin
        rel_addr[b] <= flip_read_addr;
      end else if (rel_read[b]) begin
        rel_addr[b] <= rel_read_addr[b];
      end
      if (rel_read[b]) begin
        field_sent[b] <= rel_read_field[b];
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

endmodule
