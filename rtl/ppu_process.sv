// Processing group: expansion, ranking, flip trials and undo over the sector banks.
module ppu_process import ppu_pkg::*; (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         start,
  input  logic [6:0]                   unsat_count,
  input  logic [MAX_UNSAT-1:0][11:0]   unsat_checks,
  input  logic                         deadline,
  output logic                         trial_start,
  output logic                         trial_end,
  output logic                         done,
  output logic                         fixed,
  output logic [11:0]                  trials,
  output logic                         col_en,
  output logic [6:0]                   col_addr,
  input  logic [63:0]                  col_rdata,
  output logic                         row_en,
  output logic [7:0]                   row_addr,
  input  logic [31:0]                  row_rdata,
  output logic                         log_en,
  output logic                         log_we,
  output logic [7:0]                   log_addr,
  output logic [31:0]                  log_wdata,
  input  logic [31:0]                  log_rdata,
  output logic [REL_BANKS-1:0]         rel_en,
  output logic [REL_BANKS-1:0]         rel_we,
  output logic [REL_BANKS-1:0][7:0]    rel_addr,
  output logic [REL_BANKS-1:0][63:0]   rel_wdata,
  input  logic [REL_BANKS-1:0][63:0]   rel_rdata,
  output logic [SYN_BANKS-1:0]         syn_rd_en,
  output logic [SYN_BANKS-1:0][4:0]    syn_rd_addr,
  input  logic [SYN_BANKS-1:0][15:0]   syn_rd_data,
  output logic [SYN_BANKS-1:0]         syn_wr_en,
  output logic [SYN_BANKS-1:0][4:0]    syn_wr_addr,
  output logic [SYN_BANKS-1:0][15:0]   syn_wr_data,
  output logic [SYN_BANKS-1:0][15:0]   syn_wr_mask
);

  localparam int FIFO_DEPTH = 4;
  localparam int FW = $clog2(FIFO_DEPTH + 1);
  localparam int LANE_SLOTS = 4;
  localparam int LANE_INDEX = $clog2(LANES + 1);
  localparam int LW = (LANES > 1) ? $clog2(LANES) : 1;

  typedef enum logic [1:0] {
    IDLE,
    EXPAND,
    SETTLE,
    TRIAL
  } phase_t;

  phase_t                 phase;
  logic                   clear;
  logic                   expanded;
  logic                   begin_trials;
  logic                   trials_done;
  logic                   ranker_busy;
  logic [LANES-1:0]       cand_valid;
  logic [LANES-1:0][69:0] cand_data;
  logic [LANES-1:0]       cand_take;

  // PHASE
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= IDLE;
      begin_trials <= 1'b0;
    end else begin
      begin_trials <= 1'b0;
      case (phase)
        IDLE: begin
          if (clear) begin
            phase <= EXPAND;
          end
        end
        EXPAND: begin
          if (expanded) begin
            phase <= SETTLE;
            begin_trials <= 1'b1;
          end
        end
        SETTLE: begin
          phase <= TRIAL;
        end
        TRIAL: begin
          if (trials_done) begin
            phase <= IDLE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // The clear of the units is registered, since it reaches nearly every control flop of the group.
  always_ff @(posedge clk) begin
    if (reset) begin
      clear <= 1'b0;
    end else begin
      clear <= start && (phase == IDLE) && !clear;
    end
  end
  assign done = trials_done;

  // BATCH LOADER
  // Gathers up to LANES consecutive checks of one row, one check a cycle, while the lanes work on
  // the batch before it.
  typedef enum logic [1:0] {
    FILL,
    READY,
    EMPTY
  } loader_t;

  loader_t                 loader;
  logic [6:0]              load_index;
  logic [LANE_INDEX-1:0]   load_lane;
  logic [LANES-1:0]        batch_active;
  logic [LANES-1:0][8:0]   batch_check;
  logic [2:0]              batch_row;
  logic                    batch_taken;
  logic [11:0]             load_entry;
  logic                    load_take;
  logic                    batch_used;

  assign load_entry = unsat_checks[load_index[5:0]];
  assign load_take = (loader == FILL) && (load_index < unsat_count) && (int'(load_lane) < LANES)
                     && ((load_lane == '0) || (load_entry[11:9] == batch_row));

  always_ff @(posedge clk) begin
    if (reset) begin
      loader <= EMPTY;
      load_index <= '0;
      load_lane <= '0;
      batch_active <= '0;
    end else if (clear) begin
      loader <= FILL;
      load_index <= '0;
      load_lane <= '0;
      batch_active <= '0;
    end else begin
      case (loader)
        FILL: begin
          if (load_take) begin
            batch_active[LW'(load_lane)] <= 1'b1;
            load_lane <= load_lane + 1'b1;
            load_index <= load_index + 7'd1;
          end else if (load_lane == '0) begin
            loader <= EMPTY;
          end else begin
            loader <= READY;
          end
        end
        READY: begin
          if (batch_used) begin
            loader <= FILL;
            load_lane <= '0;
            batch_active <= '0;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (load_take) begin
      batch_check[LW'(load_lane)] <= load_entry[8:0];
      if (load_lane == '0) begin
        batch_row <= load_entry[11:9];
      end
    end
  end

  // TABLE READER
  // Step t of a batch in row r reads half t % 2 of row table word 18r + t/2, then column table word c.
  logic       read_busy;
  logic [5:0] read_step;
  logic [2:0] read_row;
  logic [7:0] read_word;
  logic       read_go;
  logic [FW-1:0] fifo_count;
  logic [2:0] in_flight;

  assign read_go = read_busy && (int'(fifo_count) + int'(in_flight) < FIFO_DEPTH);

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      read_busy <= 1'b0;
      batch_taken <= 1'b0;
    end else begin
      if (!read_busy && (loader == READY) && !batch_taken) begin
        read_busy <= 1'b1;
        batch_taken <= 1'b1;
      end else if (read_go && (read_step == 6'd35)) begin
        read_busy <= 1'b0;
      end
      if (batch_used) begin
        batch_taken <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!read_busy && (loader == READY) && !batch_taken) begin
      read_step <= '0;
      read_row <= batch_row;
      read_word <= {batch_row, 4'd0} + {4'd0, batch_row, 1'b0};
    end else if (read_go) begin
      read_step <= read_step + 6'd1;
      if (read_step[0]) begin
        read_word <= read_word + 8'd1;
      end
    end
  end

  // TABLE PIPELINE
  logic       t1_valid;
  logic       t2_valid;
  logic       t3_valid;
  logic       t4_valid;
  logic       t5_valid;
  logic       t6_valid;
  logic [5:0] t1_step;
  logic [5:0] t2_step;
  logic [5:0] t3_step;
  logic [2:0] t1_row;
  logic [2:0] t2_row;
  logic [2:0] t3_row;
  logic [2:0] t4_row;
  logic [2:0] t5_row;
  logic       t4_first;
  logic       t5_first;
  logic       t6_first;
  logic [31:0] row_word;
  logic [15:0] row_entry;
  logic [8:0]  t4_shift;
  logic [6:0]  t4_column;
  logic [63:0] t5_column_word;
  logic [8:0]  t5_shift;
  logic [6:0]  t5_column;
  logic [6:0]  t6_column;
  logic [8:0]  t6_shift;
  logic [3:0]  t6_other;
  logic [3:0][2:0] t6_rows;
  logic [3:0][8:0] t6_offset;
  logic [7:0]  t6_base_addr;
  logic [9:0]  t5_column_7;
  logic [12:0] t5_column_57;

  assign row_entry = t3_step[0] ? row_word[31:16] : row_word[15:0];

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      t1_valid <= 1'b0;
      t2_valid <= 1'b0;
      t3_valid <= 1'b0;
      t4_valid <= 1'b0;
      t5_valid <= 1'b0;
      t6_valid <= 1'b0;
      row_en <= 1'b0;
      col_en <= 1'b0;
    end else begin
      t1_valid <= read_go;
      t2_valid <= t1_valid;
      t3_valid <= t2_valid;
      t4_valid <= t3_valid;
      t5_valid <= t4_valid;
      t6_valid <= t5_valid;
      row_en <= read_go && !read_step[0];
      col_en <= t2_valid;
    end
  end

  // The row table output holds between reads, but the word is kept here for the odd step.
  always_ff @(posedge clk) begin
    if (read_go && !read_step[0]) begin
      row_addr <= read_word;
    end
    t1_step <= read_step;
    t1_row <= read_row;
    t2_step <= t1_step;
    t2_row <= t1_row;
    if (t2_valid && !t2_step[0]) begin
      row_word <= row_rdata;
    end
    t3_step <= t2_step;
    t3_row <= t2_row;
    t4_row <= t3_row;
    t4_first <= (t3_step == 6'd0);
    t4_shift <= row_entry[8:0];
    t4_column <= row_entry[15:9];
    if (t4_valid) begin
      t5_column_word <= col_rdata;
    end
    t5_row <= t4_row;
    t5_first <= t4_first;
    t5_shift <= t4_shift;
    t5_column <= t4_column;
    t5_column_7 <= 10'(t4_column) * 10'd7;
    t5_column_57 <= 13'(t4_column) * 13'd57;
  end

  // The column address has one multiplexer level after row_word, and the column enable is a register.
  always_comb begin
    col_addr = t3_step[0] ? row_word[31:25] : row_word[15:9];
  end

  // 512c = 144 * base_addr + base_rem, with base_addr = floor(32c / 9) = (3641c) >> 10 for c below 128.
  // The product is taken as 7c * 512 + 57c over two stages.
  always_ff @(posedge clk) begin
    t6_first <= t5_first;
    t6_column <= t5_column;
    t6_shift <= t5_shift;
    t6_base_addr <= 8'(({t5_column_7, 9'd0} + 19'(t5_column_57)) >> 10);
    for (int e = 0; e < 4; e++) begin
      t6_rows[e] <= t5_column_word[12 * e + 9 +: 3];
      t6_offset[e] <= t5_shift - t5_column_word[12 * e +: 9];
      t6_other[e] <= (t5_column_word[12 * e + 9 +: 3] != t5_row);
    end
  end

  // STEP FIFO
  // Entry: {first, other[3:0], rows[11:0], offsets[35:0], shift[8:0], base_rem[7:0], base_addr[7:0]}
  localparam int SE = 1 + 4 + 12 + 36 + 9 + 8 + 8;

  logic [FIFO_DEPTH-1:0][SE-1:0] fifo;
  logic [SE-1:0]                 fifo_in;
  logic [SE-1:0]                 step;
  logic [7:0]                    base_rem;
  logic                          step_go;
  logic [LANES-1:0]              lane_ready;
  logic [LANES-1:0]              lane_idle;
  logic [FIFO_DEPTH-1:0][SE-1:0] fifo_next;
  logic [7:0]      step_base_rem;
  logic [3:0][7:0] step_base_addr;
  logic            step_first;
  logic [3:0]      step_other;
  logic [3:0][2:0] step_rows;
  logic [3:0][8:0] step_offset;
  logic [8:0]      step_shift;

  assign base_rem = 8'({t6_column, 9'd0} - ({t6_base_addr, 7'd0} + {4'd0, t6_base_addr, 4'd0}));
  assign fifo_in = {t6_first, t6_other, t6_rows, t6_offset, t6_shift, base_rem, t6_base_addr};
  assign step = fifo[0];

  // The lanes take the checks of a new batch from a registered pulse, once every step of the batch
  // before has entered them and before the first step of the new one.
  logic batch_loaded;
  logic batch_load;

  assign step_go = (phase == EXPAND) && (fifo_count != '0) && (lane_ready == '1)
                   && (!step_first || batch_loaded);
  assign batch_used = step_go && step_first;

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      batch_load <= 1'b0;
      batch_loaded <= 1'b0;
    end else begin
      batch_load <= (phase == EXPAND) && (fifo_count != '0) && step_first && !batch_loaded && !batch_load;
      if (batch_load) begin
        batch_loaded <= 1'b1;
      end else if (batch_used) begin
        batch_loaded <= 1'b0;
      end
    end
  end

  always_comb begin
    in_flight = 3'(t1_valid) + 3'(t2_valid) + 3'(t3_valid) + 3'(t4_valid) + 3'(t5_valid) + 3'(t6_valid);
  end

  logic [FW-2:0] fill;

  always_comb begin
    fifo_next = fifo;
    fill = fifo_count[FW-2:0];
    if (step_go) begin
      for (int i = 0; i < FIFO_DEPTH - 1; i++) begin
        fifo_next[i] = fifo[i + 1];
      end
      fill = fifo_count[FW-2:0] - 1'b1;
    end
    if (t6_valid) begin
      fifo_next[fill] = fifo_in;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      fifo_count <= '0;
    end else begin
      fifo_count <= fifo_count - FW'(step_go) + FW'(t6_valid);
    end
  end

  always_ff @(posedge clk) begin
    fifo <= fifo_next;
  end

  // STEP BROADCAST

  assign step_first = step[SE-1];
  assign step_other = step[SE-2 -: 4];
  assign step_rows = step[SE-6 -: 12];
  assign step_offset = step[SE-18 -: 36];
  assign step_shift = step[SE-54 -: 9];

  // Lanes take the column base remainder one cycle after the step, and its address four cycles after.
  always_ff @(posedge clk) begin
    step_base_rem <= step[15:8];
    step_base_addr[0] <= step[7:0];
    step_base_addr[3:1] <= step_base_addr[2:0];
  end

  assign expanded = (loader == EMPTY) && !read_busy && (in_flight == '0) && (fifo_count == '0)
                    && (lane_idle == '1) && !ranker_busy;

  // RANKER
  logic                   threshold_valid;
  logic [21:0]            threshold_key;
  logic [5:0]             cand_count;
  logic [8:0]             cand_pairs;
  logic [4:0]             read_rank;
  logic [69:0]            read_data;

  ppu_ranker u_ranker (
    .clk             (clk),
    .reset           (reset),
    .clear           (clear),
    .cand_valid      (cand_valid),
    .cand_data       (cand_data),
    .cand_take       (cand_take),
    .busy            (ranker_busy),
    .threshold_valid (threshold_valid),
    .threshold_key   (threshold_key),
    .count           (cand_count),
    .pairs           (cand_pairs),
    .read_rank       (read_rank),
    .read_data       (read_data)
  );

  // FLIP TRIALS
  logic                            dispatch_valid;
  logic [LANES-1:0]                dispatch_lane;
  logic [ROWS-1:0]                 dispatch_a_valid;
  logic [ROWS-1:0][8:0]            dispatch_a_check;
  logic [ROWS-1:0]                 dispatch_b_valid;
  logic [ROWS-1:0][8:0]            dispatch_b_check;
  logic [ROWS-1:0]                 dispatch_cancel;
  logic [ROWS-1:0]                 dispatch_same;
  logic [LANES-1:0]                lane_retire;
  logic                            lane_flush;
  logic [LANES-1:0]                oldest_lane;
  logic [LANES-1:0]                result_valid;
  logic [LANES-1:0][4:0]           result_delta;
  logic [LANES-1:0][ROWS-1:0]      slot_a_active;
  logic [LANES-1:0][ROWS-1:0]      slot_a_value;
  logic [LANES-1:0][ROWS-1:0][8:0] slot_a_check;
  logic [LANES-1:0][ROWS-1:0]      slot_b_active;
  logic [LANES-1:0][ROWS-1:0]      slot_b_value;
  logic [LANES-1:0][ROWS-1:0][8:0] slot_b_check;
  logic [LANES-1:0][ROWS-1:0]      slot_same;
  logic                            commit_valid;
  logic [ROWS-1:0]                 commit_a_valid;
  logic [ROWS-1:0][8:0]            commit_a_check;
  logic [ROWS-1:0]                 commit_b_valid;
  logic [ROWS-1:0][8:0]            commit_b_check;
  logic                            syn_hold;
  logic [SYN_BANKS-1:0]            syn_write;
  logic [SYN_BANKS-1:0][4:0]       syn_write_word;
  logic [SYN_BANKS-1:0][15:0]      syn_write_data;
  logic [SYN_BANKS-1:0][15:0]      syn_write_mask;
  logic                            flip_read;
  logic [REL_BANKS-1:0]            flip_read_bank;
  logic [7:0]                      flip_read_addr;
  logic                            flip_write;
  logic [REL_BANKS-1:0]            flip_write_bank;
  logic [7:0]                      flip_write_addr;
  logic [3:0]                      flip_write_field;

  ppu_flip_trial u_flip_trial (
    .clk              (clk),
    .reset            (reset),
    .begin_trials     (begin_trials),
    .cand_count       (cand_count),
    .cand_pairs       (cand_pairs),
    .unsat_count      (unsat_count),
    .deadline         (deadline),
    .trial_start      (trial_start),
    .trial_end        (trial_end),
    .done             (trials_done),
    .fixed            (fixed),
    .trials           (trials),
    .read_rank        (read_rank),
    .read_data        (read_data),
    .dispatch_valid   (dispatch_valid),
    .dispatch_lane    (dispatch_lane),
    .dispatch_a_valid (dispatch_a_valid),
    .dispatch_a_check (dispatch_a_check),
    .dispatch_b_valid (dispatch_b_valid),
    .dispatch_b_check (dispatch_b_check),
    .dispatch_cancel  (dispatch_cancel),
    .dispatch_same    (dispatch_same),
    .lane_retire      (lane_retire),
    .lane_flush       (lane_flush),
    .priority_lane    (oldest_lane),
    .result_valid     (result_valid),
    .result_delta     (result_delta),
    .slot_a_active    (slot_a_active),
    .slot_a_value     (slot_a_value),
    .slot_a_check     (slot_a_check),
    .slot_b_active    (slot_b_active),
    .slot_b_value     (slot_b_value),
    .slot_b_check     (slot_b_check),
    .slot_same        (slot_same),
    .commit_valid     (commit_valid),
    .commit_a_valid   (commit_a_valid),
    .commit_a_check   (commit_a_check),
    .commit_b_valid   (commit_b_valid),
    .commit_b_check   (commit_b_check),
    .syn_hold         (syn_hold),
    .syn_write        (syn_write),
    .syn_write_word   (syn_write_word),
    .syn_write_data   (syn_write_data),
    .syn_write_mask   (syn_write_mask),
    .flip_read        (flip_read),
    .flip_read_bank   (flip_read_bank),
    .flip_read_addr   (flip_read_addr),
    .flip_write       (flip_write),
    .flip_write_bank  (flip_write_bank),
    .flip_write_addr  (flip_write_addr),
    .flip_write_field (flip_write_field),
    .log_en           (log_en),
    .log_we           (log_we),
    .log_addr         (log_addr),
    .log_wdata        (log_wdata),
    .log_rdata        (log_rdata)
  );

  // LANES
  logic                            trial_mode;
  logic [LANES-1:0]                priority_lane;
  logic [LANES-1:0]                expand_lane;
  logic [LANES-1:0][2:0]           lane_backlog;
  logic [LANES-1:0]                syn_req_valid;
  logic [LANES-1:0][SYN_BANKS-1:0] syn_req_bank;
  logic [LANES-1:0][4:0]           syn_req_word;
  logic [LANES-1:0]                syn_grant;
  logic [SYN_BANKS-1:0][15:0]      syn_data;
  logic [LANES-1:0]                rel_req_valid;
  logic [LANES-1:0][REL_BANKS-1:0] rel_req_bank;
  logic [LANES-1:0][7:0]           rel_req_addr;
  logic [LANES-1:0][3:0]           rel_req_field;
  logic [LANES-1:0]                rel_grant;
  logic [REL_BANKS-1:0][3:0]       rel_field;

  // Trial mode is its own register, since it steers the request source of every lane.
  always_ff @(posedge clk) begin
    if (reset) begin
      trial_mode <= 1'b0;
    end else begin
      trial_mode <= (phase == SETTLE) || ((phase == TRIAL) && !trials_done);
    end
  end
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      expand_lane <= LANES'(1);
    end else begin
      expand_lane <= {expand_lane[LANES-2:0], expand_lane[LANES-1]};
    end
  end

  assign priority_lane = trial_mode ? oldest_lane : expand_lane;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    ppu_walk_lane #(
      .SLOTS (LANE_SLOTS)
    ) u_lane (
      .clk             (clk),
      .reset           (reset),
      .clear           (clear),
      .trial_mode      (trial_mode),
      .batch_load      (batch_load),
      .batch_active    (batch_active[l]),
      .batch_check     (batch_check[l]),
      .step_valid      (step_go),
      .step_other      (step_other),
      .step_rows       (step_rows),
      .step_offset     (step_offset),
      .step_shift      (step_shift),
      .base_rem        (step_base_rem),
      .base_addr       (step_base_addr[3]),
      .step_ready      (lane_ready[l]),
      .backlog         (lane_backlog[l]),
      .idle            (lane_idle[l]),
      .threshold_valid (threshold_valid),
      .threshold_key   (threshold_key),
      .cand_valid      (cand_valid[l]),
      .cand_data       (cand_data[l]),
      .cand_take       (cand_take[l]),
      .trial_load      (dispatch_valid && dispatch_lane[l]),
      .trial_a_valid   (dispatch_a_valid),
      .trial_a_check   (dispatch_a_check),
      .trial_b_valid   (dispatch_b_valid),
      .trial_b_check   (dispatch_b_check),
      .trial_cancel    (dispatch_cancel),
      .trial_same      (dispatch_same),
      .trial_retire    (lane_retire[l]),
      .trial_flush     (lane_flush),
      .commit_valid    (commit_valid),
      .commit_a_valid  (commit_a_valid),
      .commit_a_check  (commit_a_check),
      .commit_b_valid  (commit_b_valid),
      .commit_b_check  (commit_b_check),
      .result_valid    (result_valid[l]),
      .result_delta    (result_delta[l]),
      .slot_a_active   (slot_a_active[l]),
      .slot_a_value    (slot_a_value[l]),
      .slot_a_check    (slot_a_check[l]),
      .slot_b_active   (slot_b_active[l]),
      .slot_b_value    (slot_b_value[l]),
      .slot_b_check    (slot_b_check[l]),
      .slot_same       (slot_same[l]),
      .syn_req_valid   (syn_req_valid[l]),
      .syn_req_bank    (syn_req_bank[l]),
      .syn_req_word    (syn_req_word[l]),
      .syn_grant       (syn_grant[l]),
      .syn_data        (syn_data),
      .rel_req_valid   (rel_req_valid[l]),
      .rel_req_bank    (rel_req_bank[l]),
      .rel_req_addr    (rel_req_addr[l]),
      .rel_req_field   (rel_req_field[l]),
      .rel_grant       (rel_grant[l]),
      .rel_field       (rel_field)
    );
  end

  // CROSSBAR
  ppu_bank_xbar u_xbar (
    .clk              (clk),
    .reset            (reset),
    .priority_lane    (priority_lane),
    .lane_backlog     (lane_backlog),
    .syn_hold         (syn_hold),
    .syn_req_valid    (syn_req_valid),
    .syn_req_bank     (syn_req_bank),
    .syn_req_word     (syn_req_word),
    .syn_grant        (syn_grant),
    .syn_data         (syn_data),
    .syn_write        (syn_write),
    .syn_write_word   (syn_write_word),
    .syn_write_data   (syn_write_data),
    .syn_write_mask   (syn_write_mask),
    .rel_req_valid    (rel_req_valid),
    .rel_req_bank     (rel_req_bank),
    .rel_req_addr     (rel_req_addr),
    .rel_req_field    (rel_req_field),
    .rel_grant        (rel_grant),
    .rel_field        (rel_field),
    .flip_read        (flip_read),
    .flip_read_bank   (flip_read_bank),
    .flip_read_addr   (flip_read_addr),
    .flip_write       (flip_write),
    .flip_write_bank  (flip_write_bank),
    .flip_write_addr  (flip_write_addr),
    .flip_write_field (flip_write_field),
    .rel_en           (rel_en),
    .rel_we           (rel_we),
    .rel_addr         (rel_addr),
    .rel_wdata        (rel_wdata),
    .rel_rdata        (rel_rdata),
    .syn_rd_en        (syn_rd_en),
    .syn_rd_addr      (syn_rd_addr),
    .syn_rd_data      (syn_rd_data),
    .syn_wr_en        (syn_wr_en),
    .syn_wr_addr      (syn_wr_addr),
    .syn_wr_data      (syn_wr_data),
    .syn_wr_mask      (syn_wr_mask)
  );

endmodule
