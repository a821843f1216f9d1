// Counts the unsatisfied checks after the load and lists up to 64 of them in ascending order.
module ppu_check_scan import ppu_pkg::*; (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         reset_early,   // for the assertions only

  input  logic                         start,
  input  logic [SYN_BANKS-1:0][31:0]   written,

  output logic [SYN_BANKS-1:0]         syn_rd_en,
  output logic [SYN_BANKS-1:0][4:0]    syn_rd_addr,
  input  logic [SYN_BANKS-1:0][15:0]   syn_rd_data,

  output logic                         done,
  output logic [12:0]                  unsat_total,
  output logic [MAX_UNSAT-1:0][11:0]   unsat_checks,
  output logic                         busy
);

  localparam int FIFO_DEPTH = 5;
  localparam int SLOT_BITS = $clog2(MAX_UNSAT + 1);

  // Bits set in a word, as flags for at least one, two and three, merged in a tree of halves so that no
  // carry runs along the word.
  function automatic logic [2:0] merge_ones(input logic [2:0] a, input logic [2:0] b);
    return {a[2] | b[2] | (a[1] & b[0]) | (a[0] & b[1]), a[1] | b[1] | (a[0] & b[0]), a[0] | b[0]};
  endfunction

  function automatic logic [2:0] ones_at_least(input logic [15:0] word);
    logic [2:0] node [16];
    for (int i = 0; i < 16; i++) begin
      node[i] = {2'b00, word[i]};
    end
    for (int width = 16; width > 1; width = width / 2) begin
      for (int i = 0; i < width / 2; i++) begin
        node[i] = merge_ones(node[2*i], node[2*i+1]);
      end
    end
    return node[0];
  endfunction

  function automatic logic at_most_one(input logic [15:0] word);
    return !ones_at_least(word)[1];
  endfunction

  function automatic logic at_most_two(input logic [15:0] word);
    return !ones_at_least(word)[2];
  endfunction

  // COUNT PASS
  // All 32 words of the eight banks are read in lockstep and counted per row.
  logic       counting;
  logic [4:0] count_word;
  logic       count_issue;
  logic [9:0] count_stage;     // marks the last word on its way to the offsets

  assign count_issue = counting;

  always_ff @(posedge clk) begin
    if (reset) begin
      counting <= 1'b0;
      count_word <= '0;
      count_stage <= '0;
    end else begin
      count_stage <= {count_stage[8:0], counting & (count_word == 5'd31)};
      if (start) begin
        counting <= 1'b1;
        count_word <= '0;
      end else if (counting) begin
        count_word <= count_word + 5'd1;
        if (count_word == 5'd31) begin
          counting <= 1'b0;
        end
      end
    end
  end

  // READ PIPELINE
  logic                       list_active;
  logic [SYN_BANKS-1:0]       row_active;    // copies of list_active, one per row
  logic                       list_idle;     // every row and port was idle in the last cycle of the list pass
  // Each read carries a tag of its pass (count or list) down the pipeline, so that the rows need not
  // look at the shared list_active to tell the two apart.
  logic [SYN_BANKS-1:0]       list_issue;
  logic [SYN_BANKS-1:0][4:0]  list_addr;
  logic [SYN_BANKS-1:0]       read_count;
  logic [SYN_BANKS-1:0]       read_list;
  logic [SYN_BANKS-1:0]       read_written;
  logic [SYN_BANKS-1:0]       wait_count;
  logic [SYN_BANKS-1:0]       wait_list;
  logic [SYN_BANKS-1:0][4:0]  wait_addr;
  logic [SYN_BANKS-1:0]       wait_written;
  logic [SYN_BANKS-1:0]       data_count;
  logic [SYN_BANKS-1:0]       data_list;
  logic [SYN_BANKS-1:0][4:0]  data_addr;
  logic [SYN_BANKS-1:0][31:0] data_place;    // the word counted in this cycle, one-hot
  logic [SYN_BANKS-1:0]       data_nonzero;
  logic [SYN_BANKS-1:0][15:0] data_word;
  logic [SYN_BANKS-1:0]       wait_last;     // the word read has at most one bit set, from the count pass
  logic [SYN_BANKS-1:0]       data_last;
  logic [SYN_BANKS-1:0][31:0] word_last;     // per word, filled in the count pass

  assign syn_rd_en = read_count | read_list;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_count <= '0;
      read_list <= '0;
      wait_count <= '0;
      wait_list <= '0;
      data_count <= '0;
      data_list <= '0;
    end else begin
      read_count <= {SYN_BANKS{count_issue}};
      read_list <= list_issue;
      wait_count <= read_count;
      wait_list <= read_list;
      data_count <= wait_count;
      data_list <= wait_list;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < SYN_BANKS; r++) begin
      syn_rd_addr[r] <= count_issue ? count_word : list_addr[r];
      read_written[r] <= written[r][count_word];
      wait_addr[r] <= syn_rd_addr[r];
      wait_written[r] <= read_written[r];
      wait_last[r] <= word_last[r][syn_rd_addr[r]];
      data_addr[r] <= wait_addr[r];
      for (int i = 0; i < 32; i++) begin
        data_place[r][i] <= wait_count[r] && wait_addr[r] == 5'(i);
      end
      if (wait_count[r] | wait_list[r]) begin
        data_word[r] <= syn_rd_data[r];
        data_nonzero[r] <= wait_written[r] & (|syn_rd_data[r]);
        data_last[r] <= wait_last[r];
      end
    end
  end

  // TALLY
  // A word not written in this sector counts as zero. The two halves of a word are counted and summed
  // apart, and the two sums meet in the offset adders.
  logic [SYN_BANKS-1:0]       tally_valid;
  logic [SYN_BANKS-1:0][3:0]  tally_low;
  logic [SYN_BANKS-1:0][3:0]  tally_high;
  logic [SYN_BANKS-1:0][8:0]  row_count_low;
  logic [SYN_BANKS-1:0][8:0]  row_count_high;
  logic [SYN_BANKS-1:0][31:0] nonzero;

  always_ff @(posedge clk) begin
    if (reset) begin
      tally_valid <= '0;
    end else begin
      tally_valid <= data_count;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < SYN_BANKS; r++) begin
      tally_low[r] <= data_nonzero[r] ? 4'($countones(data_word[r][7:0])) : 4'd0;
      tally_high[r] <= data_nonzero[r] ? 4'($countones(data_word[r][15:8])) : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < SYN_BANKS; r++) begin
      if (start) begin
        row_count_low[r] <= '0;
        row_count_high[r] <= '0;
      end else if (tally_valid[r]) begin
        row_count_low[r] <= row_count_low[r] + 9'(tally_low[r]);
        row_count_high[r] <= row_count_high[r] + 9'(tally_high[r]);
      end
      for (int i = 0; i < 32; i++) begin
        if (data_place[r][i]) begin
          nonzero[r][i] <= data_nonzero[r];
          word_last[r][i] <= at_most_one(data_word[r]);
        end
      end
    end
  end

  // OFFSETS
  // Row r's checks start at the sum of the counts of the rows below it. Offsets are kept to 7 bits,
  // which is exact whenever the list is built. Every sum is held as its bits 6:0 and the multiple of
  // 128 above them, and the carry out of bit 6 joins the upper part a stage later, so that no adder is
  // wider than 7 bits. The total takes one stage more than the offsets.
  logic [SYN_BANKS-1:0][7:0] row_low;      // bits 6:0 of the two half counts added, with their carry
  logic [SYN_BANKS-1:0][2:0] row_high;     // bits 8:7 of the two half counts added
  logic [7:0]  low01;
  logic [7:0]  low23;
  logic [7:0]  low45;
  logic [7:0]  low67;
  logic [3:0]  carry01;                    // upper parts of the rows and their carries
  logic [3:0]  carry23;
  logic [3:0]  carry45;
  logic [3:0]  carry67;
  logic [3:0]  high01;
  logic [3:0]  high23;
  logic [3:0]  high45;
  logic [3:0]  high67;
  logic [7:0]  low0123;
  logic [7:0]  low4567;
  logic [4:0]  high0123;
  logic [4:0]  high4567;
  logic [7:0]  low_total;
  logic [6:0]  count0;
  logic [6:0]  count2;
  logic [6:0]  count4;
  logic [6:0]  count6;
  logic [6:0]  partial3;
  logic [6:0]  partial45;
  logic [6:0]  partial456;
  logic [SYN_BANKS-1:0][SLOT_BITS-1:0] row_offset;
  logic [12:0] total;

  always_ff @(posedge clk) begin
    for (int r = 0; r < SYN_BANKS; r++) begin
      row_low[r] <= 8'(row_count_low[r][6:0]) + 8'(row_count_high[r][6:0]);
      row_high[r] <= 3'(row_count_low[r][8:7]) + 3'(row_count_high[r][8:7]);
    end

    count0 <= row_low[0][6:0];
    count2 <= row_low[2][6:0];
    count4 <= row_low[4][6:0];
    count6 <= row_low[6][6:0];
    low01 <= 8'(row_low[0][6:0]) + 8'(row_low[1][6:0]);
    low23 <= 8'(row_low[2][6:0]) + 8'(row_low[3][6:0]);
    low45 <= 8'(row_low[4][6:0]) + 8'(row_low[5][6:0]);
    low67 <= 8'(row_low[6][6:0]) + 8'(row_low[7][6:0]);
    carry01 <= 4'(row_high[0]) + 4'(row_high[1]) + 4'(row_low[0][7]) + 4'(row_low[1][7]);
    carry23 <= 4'(row_high[2]) + 4'(row_high[3]) + 4'(row_low[2][7]) + 4'(row_low[3][7]);
    carry45 <= 4'(row_high[4]) + 4'(row_high[5]) + 4'(row_low[4][7]) + 4'(row_low[5][7]);
    carry67 <= 4'(row_high[6]) + 4'(row_high[7]) + 4'(row_low[6][7]) + 4'(row_low[7][7]);

    low0123 <= 8'(low01[6:0]) + 8'(low23[6:0]);
    low4567 <= 8'(low45[6:0]) + 8'(low67[6:0]);
    high01 <= carry01 + 4'(low01[7]);
    high23 <= carry23 + 4'(low23[7]);
    high45 <= carry45 + 4'(low45[7]);
    high67 <= carry67 + 4'(low67[7]);
    partial3 <= low01[6:0] + count2;
    partial45 <= low45[6:0];
    partial456 <= low45[6:0] + count6;

    high0123 <= 5'(high01) + 5'(high23) + 5'(low0123[7]);
    high4567 <= 5'(high45) + 5'(high67) + 5'(low4567[7]);
    low_total <= 8'(low0123[6:0]) + 8'(low4567[6:0]);
    row_offset[0] <= '0;
    row_offset[1] <= count0;
    row_offset[2] <= low01[6:0];
    row_offset[3] <= partial3;
    row_offset[4] <= low0123[6:0];
    row_offset[5] <= low0123[6:0] + count4;
    row_offset[6] <= low0123[6:0] + partial45;
    row_offset[7] <= low0123[6:0] + partial456;

    total <= {6'(high0123) + 6'(high4567) + 6'(low_total[7]), low_total[6:0]};
  end

  // DECISION
  // Each row has its own copy of the decision, to keep the load on one register small.
  logic                 decide;
  logic [SYN_BANKS-1:0] row_decide;
  logic                 list_fits;

  assign decide = count_stage[9];

  always_ff @(posedge clk) begin
    if (reset) begin
      row_decide <= '0;
    end else begin
      row_decide <= {SYN_BANKS{count_stage[8]}};
    end
  end

  assign list_fits = (total != 13'd0) && (total <= 13'(MAX_UNSAT));

  always_ff @(posedge clk) begin
    if (decide) begin
      unsat_total <= total;
    end
  end

  // LIST PASS
  // Each row reads only its nonzero words, in ascending order, and offers its lowest check with the
  // slot it takes in the row's own range of the list. Rows 0 to 3 share one write port and rows 4 to 7
  // the other; the lowest row waiting on a port goes first. Two ports instead of eight keep the list
  // writes small, at the cost of U/2 cycles when the checks are spread over the rows.
  localparam int PORTS = 2;
  localparam int ROWS_PER_PORT = SYN_BANKS / PORTS;

  logic [SYN_BANKS-1:0]                 row_busy;
  logic [SYN_BANKS-1:0]                 offer;
  logic [SYN_BANKS-1:0]                 grant;
  logic [SYN_BANKS-1:0][8:0]            offer_check;
  logic [SYN_BANKS-1:0][SLOT_BITS-1:0]  offer_slot;
  logic [PORTS-1:0]                     emit_valid;
  logic [PORTS-1:0][11:0]               emit_entry;
  logic [PORTS-1:0][MAX_UNSAT-1:0]      emit_place;     // list place, one-hot

  for (genvar r = 0; r < SYN_BANKS; r++) begin : g_row
    logic [31:0]                  pending;
    logic [31:0]                  pending_below;  // bit i: some word below i is pending
    logic [31:0]                  next_place;     // lowest pending word, one-hot
    logic [4:0]                   next_word;
    logic [2:0]                   inflight;
    logic [FIFO_DEPTH-1:0]        fifo_valid;
    logic [FIFO_DEPTH-1:0][4:0]   fifo_addr;
    logic [FIFO_DEPTH-1:0][15:0]  fifo_word;
    logic [2:0]                   fifo_count;
    logic [FIFO_DEPTH-1:1]        fifo_last;     // at most one bit set, head_last for entry 0
    logic [3:0]                   low_bit;
    logic [15:0]                  rest;
    logic                         pop;
    logic                         push;
    logic [FIFO_DEPTH-1:0]        push_place;
    logic                         head_last;     // the head word has at most one bit left
    logic [SLOT_BITS-1:0]         slot;

    // NEXT WORD
    // A prefix OR in five steps finds the lowest pending word, instead of a priority chain along the
    // 32 words.
    always_comb begin
      pending_below = {pending[30:0], 1'b0};
      for (int step = 1; step < 32; step = step * 2) begin
        pending_below = pending_below | (pending_below << step);
      end
      next_place = pending & ~pending_below;
      next_word[4] = |(next_place & 32'hFFFF_0000);
      next_word[3] = |(next_place & 32'hFF00_FF00);
      next_word[2] = |(next_place & 32'hF0F0_F0F0);
      next_word[1] = |(next_place & 32'hCCCC_CCCC);
      next_word[0] = |(next_place & 32'hAAAA_AAAA);
    end

    always_comb begin
      low_bit = '0;
      for (int i = 15; i >= 0; i--) begin
        if (fifo_word[0][i]) begin
          low_bit = 4'(i);
        end
      end
      rest = fifo_word[0] & ~(16'd1 << low_bit);
    end

    assign inflight = 3'(read_list[r]) + 3'(wait_list[r]) + 3'(data_list[r]);
    assign fifo_count = 3'($countones(fifo_valid));
    assign list_issue[r] = row_active[r] & (|pending) & (fifo_count + inflight < 3'(FIFO_DEPTH));
    assign list_addr[r] = next_word;
    assign push = data_list[r];
    assign pop = grant[r] & head_last;
    assign offer[r] = fifo_valid[0];
    assign offer_check[r] = {fifo_addr[0], low_bit};
    assign offer_slot[r] = slot;

    always_ff @(posedge clk) begin
      if (row_decide[r]) begin
        pending <= nonzero[r];
      end else if (list_issue[r]) begin
        pending <= pending & pending_below;
      end
    end

    // Entry 0 is the head; a pop shifts the entries down and a push fills the first free place.
    // The valid entries always form a run from entry 0, so the push place is found from the
    // neighbouring valid bits instead of the count.
    always_comb begin
      for (int i = 0; i < FIFO_DEPTH; i++) begin
        if (pop) begin
          push_place[i] = fifo_valid[i] && ((i == FIFO_DEPTH - 1) || !fifo_valid[(i + 1) % FIFO_DEPTH]);
        end else begin
          push_place[i] = !fifo_valid[i] && ((i == 0) || fifo_valid[(i + FIFO_DEPTH - 1) % FIFO_DEPTH]);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset | row_decide[r]) begin
        fifo_valid <= '0;
      end else begin
        for (int i = 0; i < FIFO_DEPTH; i++) begin
          if (pop) begin
            fifo_valid[i] <= (i < FIFO_DEPTH - 1) ? fifo_valid[(i + 1) % FIFO_DEPTH] : 1'b0;
          end
          if (push && push_place[i]) begin
            fifo_valid[i] <= 1'b1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < FIFO_DEPTH; i++) begin
        if (pop && i < FIFO_DEPTH - 1) begin
          fifo_addr[i] <= fifo_addr[(i + 1) % FIFO_DEPTH];
          fifo_word[i] <= fifo_word[(i + 1) % FIFO_DEPTH];
        end
        if (i == 0 && grant[r] && !pop) begin
          fifo_word[0] <= rest;
        end
        if (push && push_place[i]) begin
          fifo_addr[i] <= data_addr[r];
          fifo_word[i] <= data_word[r];
        end
      end
      for (int i = 1; i < FIFO_DEPTH - 1; i++) begin
        if (pop) begin
          fifo_last[i] <= fifo_last[i + 1];
        end
      end
      for (int i = 1; i < FIFO_DEPTH; i++) begin
        if (push && push_place[i]) begin
          fifo_last[i] <= data_last[r];
        end
      end
    end

    // HEAD WORD MARK
    // Follows every write of fifo_word[0], so that a pop needs no compare of the head word. A word
    // enters with the mark of the count pass. After a grant the head keeps all but its lowest bit,
    // which leaves at most one bit exactly when the word had at most two.
    always_ff @(posedge clk) begin
      if (push && push_place[0]) begin
        head_last <= data_last[r];
      end else if (grant[r] && !pop) begin
        head_last <= at_most_two(fifo_word[0]);
      end else if (pop) begin
        head_last <= fifo_last[1];
      end
    end

    always_ff @(posedge clk) begin
      if (row_decide[r]) begin
        slot <= row_offset[r];
      end else if (grant[r]) begin
        slot <= slot + SLOT_BITS'(1);
      end
    end

    assign row_busy[r] = (|pending) | (inflight != 3'd0) | fifo_valid[0];

    assert property (@(posedge clk) disable iff (reset_early) !(push && fifo_count == 3'(FIFO_DEPTH) && !pop))
      else $error("check list buffer of row %0d overflows", r);
  end

  // WRITE PORTS
  always_comb begin
    grant = '0;
    for (int p = 0; p < PORTS; p++) begin
      for (int k = ROWS_PER_PORT - 1; k >= 0; k--) begin
        if (offer[p*ROWS_PER_PORT+k]) begin
          grant[p*ROWS_PER_PORT +: ROWS_PER_PORT] = ROWS_PER_PORT'(1) << k;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset | decide) begin
      emit_valid <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        emit_valid[p] <= |offer[p*ROWS_PER_PORT +: ROWS_PER_PORT];
      end
    end
  end

  logic [PORTS-1:0][SLOT_BITS-1:0] grant_slot;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      grant_slot[p] = '0;
      for (int k = 0; k < ROWS_PER_PORT; k++) begin
        if (grant[p*ROWS_PER_PORT+k]) begin
          grant_slot[p] = grant_slot[p] | offer_slot[p*ROWS_PER_PORT+k];
        end
      end
    end
  end

  // The list place is decoded before the register, so that each list entry sees one bit.
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < ROWS_PER_PORT; k++) begin
        if (grant[p*ROWS_PER_PORT+k]) begin
          emit_entry[p] <= {3'(p*ROWS_PER_PORT+k), offer_check[p*ROWS_PER_PORT+k]};
        end
      end
      if (|grant[p*ROWS_PER_PORT +: ROWS_PER_PORT]) begin
        for (int i = 0; i < MAX_UNSAT; i++) begin
          emit_place[p][i] <= grant_slot[p] == SLOT_BITS'(i);
        end
      end
    end
  end

  // LIST
  always_ff @(posedge clk) begin
    for (int i = 0; i < MAX_UNSAT; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        if (emit_valid[p] && emit_place[p][i]) begin
          unsat_checks[i] <= emit_entry[p];
        end
      end
    end
  end

  // DONE
  // The list pass ends one cycle after a cycle in which it was idle. Once idle it stays idle, and the
  // idle flag is taken only inside the pass, so the first cycle of a pass never ends it.
  always_ff @(posedge clk) begin
    if (reset) begin
      list_active <= 1'b0;
      row_active <= '0;
      list_idle <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      list_idle <= list_active && !(|row_busy) && !(|emit_valid) && !decide;
      if (decide) begin
        list_active <= list_fits;
        row_active <= {SYN_BANKS{list_fits}};
        done <= ~list_fits;
      end else if (list_active && list_idle) begin
        list_active <= 1'b0;
        row_active <= '0;
        done <= 1'b1;
      end
    end
  end

  // ACTIVITY
  // Nothing but settled data registers changes while this is low, so the clock can stop.
  assign busy = counting | (|count_stage) | (|row_decide) | list_active | list_idle | done
                | (|read_count) | (|read_list) | (|wait_count) | (|wait_list) | (|data_count) | (|data_list)
                | (|tally_valid) | (|emit_valid);

endmodule
