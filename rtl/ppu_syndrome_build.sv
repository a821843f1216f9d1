// Builds the syndrome of each circulant row in its bank while the sector loads.
module ppu_syndrome_build import ppu_pkg::*; (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         reset_early,   // for the assertions only

  input  logic                         load_start,
  input  logic                         beat_valid,
  input  logic [11:0]                  beat_hard,

  output logic                         col_en,
  output logic [6:0]                   col_addr,
  input  logic [63:0]                  col_rdata,

  output logic [SYN_BANKS-1:0]         syn_rd_en,
  output logic [SYN_BANKS-1:0][4:0]    syn_rd_addr,
  input  logic [SYN_BANKS-1:0][15:0]   syn_rd_data,
  output logic [SYN_BANKS-1:0]         syn_wr_en,
  output logic [SYN_BANKS-1:0][4:0]    syn_wr_addr,
  output logic [SYN_BANKS-1:0][15:0]   syn_wr_data,
  output logic [SYN_BANKS-1:0][15:0]   syn_wr_mask,

  output logic [SYN_BANKS-1:0][31:0]   written,       // word written in this sector
  output logic                         idle,
  output logic                         quiet          // idle, with no column fetch pending
);

  localparam int QUEUE_DEPTH = 4;
  localparam int DELAY = 4;         // load_start arrives with the first beat

  // COLUMN TABLE FETCH
  // Column c and c+1 are held decoded per row: present, and the check of offset 0, (-shift) mod 512.
  logic [6:0]                fetch_column;
  logic                      fetch_wait;
  logic                      raw_valid;
  logic [63:0]               raw_word;
  logic                      cur_valid;
  logic                      next_valid;
  logic [SYN_BANKS-1:0]      cur_present;
  logic [SYN_BANKS-1:0][8:0] cur_start;
  logic [SYN_BANKS-1:0]      next_present;
  logic [SYN_BANKS-1:0][8:0] next_start;
  logic [SYN_BANKS-1:0]      new_present;
  logic [SYN_BANKS-1:0][8:0] new_start;
  logic [2:0]                held;
  logic                      fetch;
  logic                      advance;

  assign held = 3'(cur_valid) + 3'(next_valid) + 3'(col_en) + 3'(fetch_wait) + 3'(raw_valid);
  assign fetch = ~load_start & (held < 3'd2) & (fetch_column != 7'(COLUMNS));

  always_ff @(posedge clk) begin
    if (reset) begin
      col_en <= 1'b0;
      col_addr <= '0;
      fetch_column <= 7'(COLUMNS);
      fetch_wait <= 1'b0;
      raw_valid <= 1'b0;
    end else begin
      fetch_wait <= col_en;
      raw_valid <= fetch_wait;
      if (load_start) begin
        col_en <= 1'b1;
        col_addr <= '0;
        fetch_column <= 7'd1;
      end else if (fetch) begin
        col_en <= 1'b1;
        col_addr <= fetch_column;
        fetch_column <= fetch_column + 7'd1;
      end else begin
        col_en <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_wait) begin
      raw_word <= col_rdata;
    end
  end

  always_comb begin
    for (int r = 0; r < SYN_BANKS; r++) begin
      new_present[r] = 1'b0;
      new_start[r] = '0;
      for (int e = 0; e < 4; e++) begin
        if (raw_word[12*e+9 +: 3] == 3'(r)) begin
          new_present[r] = 1'b1;
          new_start[r] = new_start[r] | (9'd0 - raw_word[12*e +: 9]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset | load_start) begin
      cur_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (advance) begin
        cur_valid <= next_valid;
        next_valid <= raw_valid;
      end else if (raw_valid) begin
        cur_valid <= 1'b1;
        next_valid <= cur_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      cur_present <= next_present;
      cur_start <= next_start;
    end else if (raw_valid && !cur_valid) begin
      cur_present <= new_present;
      cur_start <= new_start;
    end
    if (raw_valid && (cur_valid || advance)) begin
      next_present <= new_present;
      next_start <= new_start;
    end
  end

  // BEAT DELAY
  // Beats wait here until the first column word is decoded.
  logic [DELAY-1:0]       delay_valid;
  logic [DELAY-1:0][11:0] delay_hard;

  always_ff @(posedge clk) begin
    if (reset) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[DELAY-2:0], beat_valid};
    end
  end

  always_ff @(posedge clk) begin
    delay_hard <= {delay_hard[DELAY-2:0], beat_hard};
  end

  // SPAN
  // Offset k in the column is kept in units of 4 bits, because every beat starts on a multiple of 4.
  logic       span_valid;
  logic [11:0] span_hard;
  logic [6:0] offset;
  logic       column_end;
  logic       column_cross;

  assign span_valid = delay_valid[DELAY-1];
  assign span_hard = delay_hard[DELAY-1];
  assign column_end = offset >= 7'd125;
  assign column_cross = offset >= 7'd126;
  assign advance = span_valid & column_end;

  always_ff @(posedge clk) begin
    if (reset | load_start) begin
      offset <= '0;
    end else if (span_valid) begin
      offset <= offset + 7'd3;
    end
  end

  logic                      place_valid;
  logic [11:0]               place_hard;
  logic                      place_end;
  logic                      place_cross;
  logic [1:0]                place_tail;          // bits of the beat in the ending column: 0 all 12, 1 eight, 2 four
  logic [SYN_BANKS-1:0][8:0] place_check;
  logic [SYN_BANKS-1:0][8:0] place_next_check;
  logic [SYN_BANKS-1:0]      place_here;
  logic [SYN_BANKS-1:0]      place_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      place_valid <= 1'b0;
    end else begin
      place_valid <= span_valid;
    end
  end

  always_ff @(posedge clk) begin
    place_hard <= span_hard;
    place_end <= column_end;
    place_cross <= column_cross;
    place_tail <= column_cross ? offset[1:0] - 2'd1 : 2'd0;
    for (int r = 0; r < SYN_BANKS; r++) begin
      place_check[r] <= cur_start[r] + {offset, 2'b00};
      place_next_check[r] <= next_start[r];
      place_here[r] <= cur_present[r];
      place_next[r] <= next_present[r] & column_cross;
    end
  end

  // PLACE
  // Each part of the beat is shifted into a window of two words: the word of its first check and the next.
  logic [11:0] here_bits;
  logic [7:0]  next_bits;
  logic [3:0]  here_limit;
  logic [3:0]  next_limit;

  // A part is done with its first word when its first check lies at or above the limit.
  always_comb begin
    case (place_tail)
      2'd1: begin
        here_bits = {4'b0, place_hard[7:0]};
        next_bits = {4'b0, place_hard[11:8]};
        here_limit = 4'd8;
        next_limit = 4'd12;
      end
      2'd2: begin
        here_bits = {8'b0, place_hard[3:0]};
        next_bits = place_hard[11:4];
        here_limit = 4'd12;
        next_limit = 4'd8;
      end
      default: begin
        here_bits = place_hard;
        next_bits = '0;
        here_limit = 4'd4;
        next_limit = 4'd0;
      end
    endcase
  end

  logic                       sweep_valid;
  logic                       sweep_end;
  logic                       sweep_cross;
  logic [SYN_BANKS-1:0][27:0] sweep_here;
  logic [SYN_BANKS-1:0][23:0] sweep_next;
  logic [SYN_BANKS-1:0][4:0]  sweep_word;
  logic [SYN_BANKS-1:0][4:0]  sweep_next_word;
  logic [SYN_BANKS-1:0]       sweep_here_done;    // the first word of this part is complete
  logic [SYN_BANKS-1:0]       sweep_here_tail;    // the column ends with bits in the second word
  logic [SYN_BANKS-1:0]       sweep_next_done;
  logic [SYN_BANKS-1:0]       sweep_here_used;
  logic [SYN_BANKS-1:0]       sweep_next_used;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_valid <= 1'b0;
    end else begin
      sweep_valid <= place_valid;
    end
  end

  always_ff @(posedge clk) begin
    sweep_end <= place_end;
    sweep_cross <= place_cross;
    for (int r = 0; r < SYN_BANKS; r++) begin
      sweep_here[r] <= {16'b0, here_bits} << place_check[r][3:0];
      sweep_next[r] <= {16'b0, next_bits} << place_next_check[r][3:0];
      sweep_word[r] <= place_check[r][8:4];
      sweep_next_word[r] <= place_next_check[r][8:4];
      sweep_here_done[r] <= place_here[r] & (place_end | (place_check[r][3:0] >= here_limit));
      sweep_here_tail[r] <= place_here[r] & place_end & (place_check[r][3:0] > here_limit);
      sweep_next_done[r] <= place_next[r] & (place_next_check[r][3:0] >= next_limit);
      sweep_here_used[r] <= place_here[r];
      sweep_next_used[r] <= place_next[r];
    end
  end

  // ROW ENGINES
  logic [SYN_BANKS-1:0] row_idle;

  for (genvar r = 0; r < SYN_BANKS; r++) begin : g_row

    // WORD REGISTER
    // The sweep stage holds the tail of the ending column and the head of the next one apart. In a
    // crossing beat the tail words go to the queue in the same cycle, up to three pushes with the
    // head's first word, so one word register carries on with the next column.
    logic [15:0]      partial;
    logic [2:0]       push_valid;
    logic [2:0][4:0]  push_addr;
    logic [2:0][15:0] push_data;
    logic [15:0]      merged;

    assign merged = partial ^ sweep_here[r][15:0];
    assign push_valid[0] = sweep_valid & sweep_here_done[r];
    assign push_addr[0] = sweep_word[r];
    assign push_data[0] = merged;
    assign push_valid[1] = sweep_valid & sweep_here_tail[r];
    assign push_addr[1] = sweep_word[r] + 5'd1;
    assign push_data[1] = {4'b0, sweep_here[r][27:16]};
    assign push_valid[2] = sweep_valid & sweep_next_done[r];
    assign push_addr[2] = sweep_next_word[r];
    assign push_data[2] = sweep_next[r][15:0];

    always_ff @(posedge clk) begin
      if (reset | load_start) begin
        partial <= '0;
      end else if (sweep_valid) begin
        if (sweep_cross) begin
          if (!sweep_next_used[r]) begin
            partial <= '0;
          end else if (sweep_next_done[r]) begin
            partial <= {8'b0, sweep_next[r][23:16]};
          end else begin
            partial <= sweep_next[r][15:0];
          end
        end else if (sweep_end) begin
          partial <= '0;
        end else if (sweep_here_used[r]) begin
          if (sweep_here_done[r]) begin
            partial <= {4'b0, sweep_here[r][27:16]};
          end else begin
            partial <= merged;
          end
        end
      end
    end

    // QUEUE
    // Updates of one word commute, so entries leave in any order and a push takes any free slot.
    logic [QUEUE_DEPTH-1:0]       queue_valid;
    logic [QUEUE_DEPTH-1:0][4:0]  queue_addr;
    logic [QUEUE_DEPTH-1:0][15:0] queue_data;
    logic [QUEUE_DEPTH-1:0]       pop_slot;
    logic [QUEUE_DEPTH-1:0]       free_slot;
    logic [3:0][4:0]              packed_addr;     // entry 3 stays empty
    logic [3:0][15:0]             packed_data;
    logic [1:0]                   push_count;
    logic [2:0]                   free_count;
    logic [QUEUE_DEPTH-1:0]       fill_slot;
    logic [QUEUE_DEPTH-1:0][1:0]  fill_index;

    always_comb begin
      pop_slot = '0;
      for (int i = QUEUE_DEPTH - 1; i >= 0; i--) begin
        if (queue_valid[i]) begin
          pop_slot = QUEUE_DEPTH'(1) << i;
        end
      end
      free_slot = ~queue_valid | pop_slot;
    end

    always_comb begin
      packed_addr = '0;
      packed_data = '0;
      push_count = '0;
      for (int p = 0; p < 3; p++) begin
        if (push_valid[p]) begin
          packed_addr[push_count] = push_addr[p];
          packed_data[push_count] = push_data[p];
          push_count = push_count + 2'd1;
        end
      end
    end

    always_comb begin
      free_count = '0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        fill_slot[i] = free_slot[i] & (free_count < 3'(push_count));
        fill_index[i] = free_count[1:0];
        free_count = free_count + 3'(free_slot[i]);
      end
    end

    always_ff @(posedge clk) begin
      if (reset | load_start) begin
        queue_valid <= '0;
      end else begin
        queue_valid <= (queue_valid & ~pop_slot) | fill_slot;
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (fill_slot[i]) begin
          queue_addr[i] <= packed_addr[fill_index[i]];
          queue_data[i] <= packed_data[fill_index[i]];
        end
      end
    end

    assert property (@(posedge clk) disable iff (reset_early) 3'(push_count) <= free_count)
      else $error("syndrome queue of row %0d overflows", r);

    // READ
    logic [4:0]  pop_addr;
    logic [15:0] pop_data;
    logic [15:0] read_data;

    always_comb begin
      pop_addr = '0;
      pop_data = '0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (pop_slot[i]) begin
          pop_addr = queue_addr[i];
          pop_data = queue_data[i];
        end
      end
    end

    // A read of the word that the merge writes on the same edge is not sent to the macro, which gives
    // no read data then. The merge forwards that write's data in its place (last_data below), so the
    // pipeline goes on as if the read had been made.
    logic read_issue;
    logic read_collide;

    assign read_collide = merge_valid && pop_addr == merge_addr;

    always_ff @(posedge clk) begin
      if (reset) begin
        read_issue <= 1'b0;
        syn_rd_en[r] <= 1'b0;
      end else begin
        read_issue <= |queue_valid;
        syn_rd_en[r] <= |queue_valid & ~read_collide;
      end
    end

    always_ff @(posedge clk) begin
      syn_rd_addr[r] <= pop_addr;
      read_data <= pop_data;
    end

    // MERGE
    // The write of a word lands four edges after its read, so the three writes still in flight are
    // forwarded; the newest match wins.
    logic        wait_valid;
    logic [4:0]  wait_addr;
    logic [15:0] wait_data;
    logic        wait_written;
    logic        merge_valid;
    logic [4:0]  merge_addr;
    logic [15:0] merge_data;
    logic        merge_written;
    logic [15:0] bank_word;
    logic        late_valid;
    logic [4:0]  late_addr;
    logic [15:0] late_data;
    logic        last_valid;
    logic [4:0]  last_addr;
    logic [15:0] last_data;
    logic [15:0] old_word;

    always_ff @(posedge clk) begin
      if (reset) begin
        wait_valid <= 1'b0;
        merge_valid <= 1'b0;
        late_valid <= 1'b0;
        last_valid <= 1'b0;
      end else begin
        wait_valid <= read_issue;
        merge_valid <= wait_valid;
        late_valid <= syn_wr_en[r];
        last_valid <= late_valid;
      end
    end

    always_ff @(posedge clk) begin
      wait_addr <= syn_rd_addr[r];
      wait_data <= read_data;
      wait_written <= written[r][syn_rd_addr[r]];
      merge_addr <= wait_addr;
      merge_data <= wait_data;
      merge_written <= wait_written;
      bank_word <= syn_rd_data[r];
      late_addr <= syn_wr_addr[r];
      late_data <= syn_wr_data[r];
      last_addr <= late_addr;
      last_data <= late_data;
    end

    always_comb begin
      if (syn_wr_en[r] && syn_wr_addr[r] == merge_addr) begin
        old_word = syn_wr_data[r];
      end else if (late_valid && late_addr == merge_addr) begin
        old_word = late_data;
      end else if (last_valid && last_addr == merge_addr) begin
        old_word = last_data;
      end else if (merge_written) begin
        old_word = bank_word;
      end else begin
        old_word = '0;
      end
    end

    // WRITE
    always_ff @(posedge clk) begin
      if (reset) begin
        syn_wr_en[r] <= 1'b0;
      end else begin
        syn_wr_en[r] <= merge_valid;
      end
    end

    always_ff @(posedge clk) begin
      syn_wr_addr[r] <= merge_addr;
      syn_wr_data[r] <= old_word ^ merge_data;
    end

    always_ff @(posedge clk) begin
      if (reset | load_start) begin
        written[r] <= '0;
      end else if (merge_valid) begin
        written[r][merge_addr] <= 1'b1;
      end
    end

    assign syn_wr_mask[r] = '1;
    assign row_idle[r] = ~|queue_valid & ~read_issue & ~wait_valid & ~merge_valid & ~syn_wr_en[r];
  end

  assign idle = ~beat_valid & ~|delay_valid & ~place_valid & ~sweep_valid & (&row_idle);
  assign quiet = idle & ~fetch & ~col_en & ~fetch_wait & ~raw_valid;

  // CHECKS
  assert property (@(posedge clk) disable iff (reset_early) span_valid |-> cur_valid)
    else $error("beat reached the syndrome sweep before its column word");
  assert property (@(posedge clk) disable iff (reset_early) (span_valid & column_cross) |-> next_valid)
    else $error("column boundary reached before the next column word");

endmodule
