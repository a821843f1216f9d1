// Flip trial unit: trial order, dispatch, in-order retirement, commit, flip log and undo.
module ppu_flip_trial import ppu_pkg::*; (
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             begin_trials,
  input  logic [5:0]                       cand_count,
  input  logic [8:0]                       cand_pairs,
  input  logic [6:0]                       unsat_count,
  input  logic                             deadline,
  output logic                             trial_start,
  output logic                             trial_end,
  output logic                             done,
  output logic                             fixed,
  output logic [11:0]                      trials,

  // RANKED LIST
  output logic [4:0]                       read_rank,
  input  logic [69:0]                      read_data,     // the cycle after read_rank

  // LANES
  output logic                             dispatch_valid,
  output logic [LANES-1:0]                 dispatch_lane,
  output logic [ROWS-1:0]                  dispatch_a_valid,
  output logic [ROWS-1:0][8:0]             dispatch_a_check,
  output logic [ROWS-1:0]                  dispatch_b_valid,
  output logic [ROWS-1:0][8:0]             dispatch_b_check,
  output logic [ROWS-1:0]                  dispatch_cancel,
  output logic [ROWS-1:0]                  dispatch_same,
  output logic [LANES-1:0]                 lane_retire,
  output logic                             lane_flush,
  output logic [LANES-1:0]                 priority_lane,
  input  logic [LANES-1:0]                 result_valid,
  input  logic [LANES-1:0][4:0]            result_delta,
  input  logic [LANES-1:0][ROWS-1:0]       slot_a_active,
  input  logic [LANES-1:0][ROWS-1:0]       slot_a_value,
  input  logic [LANES-1:0][ROWS-1:0][8:0]  slot_a_check,
  input  logic [LANES-1:0][ROWS-1:0]       slot_b_active,
  input  logic [LANES-1:0][ROWS-1:0]       slot_b_value,
  input  logic [LANES-1:0][ROWS-1:0][8:0]  slot_b_check,
  input  logic [LANES-1:0][ROWS-1:0]       slot_same,
  output logic                             commit_valid,
  output logic [ROWS-1:0]                  commit_a_valid,
  output logic [ROWS-1:0][8:0]             commit_a_check,
  output logic [ROWS-1:0]                  commit_b_valid,
  output logic [ROWS-1:0][8:0]             commit_b_check,
  output logic                             syn_hold,

  // SYNDROME WRITES
  output logic [SYN_BANKS-1:0]             syn_write,
  output logic [SYN_BANKS-1:0][4:0]        syn_write_word,
  output logic [SYN_BANKS-1:0][15:0]       syn_write_data,
  output logic [SYN_BANKS-1:0][15:0]       syn_write_mask,

  // HARD DECISION FLIPS
  output logic                             flip_read,
  output logic [REL_BANKS-1:0]             flip_read_bank,
  output logic [7:0]                       flip_read_addr,
  output logic                             flip_write,
  output logic [REL_BANKS-1:0]             flip_write_bank,
  output logic [7:0]                       flip_write_addr,
  output logic [3:0]                       flip_write_field,

  // FLIP LOG
  output logic                             log_en,
  output logic                             log_we,
  output logic [7:0]                       log_addr,
  output logic [31:0]                      log_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                      log_rdata    // bits 31:21 are written 0
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int QUEUE = 8;
  localparam int QW = $clog2(QUEUE + 1);

  typedef enum logic [2:0] {
    IDLE,
    RUN,
    DRAIN,
    UNDO,
    FINISH
  } phase_t;

  phase_t phase;

  // TRIAL ORDER
  // Singles in rank order, then pairs by rank sum and, within a sum, by the lower first rank.
  function automatic logic [10:0] next_trial(input logic [10:0] trial, input logic [5:0] count);
    logic       pair;
    logic [5:0] a;
    logic [5:0] b;
    logic [6:0] sum;
    pair = trial[10];
    a = {1'b0, trial[9:5]};
    b = {1'b0, trial[4:0]};
    sum = 7'(a) + 7'(b) + 7'd1;
    if (!pair) begin
      if (a + 6'd1 < count) begin
        return {1'b0, 5'(a + 6'd1), 5'd0};
      end
      return {1'b1, 5'd0, 5'd1};
    end
    if (a + 6'd2 < b) begin
      return {1'b1, 5'(a + 6'd1), 5'(b - 6'd1)};
    end
    if (sum < 7'(count)) begin
      return {1'b1, 5'd0, 5'(sum)};
    end
    return {1'b1, 5'(sum - 7'(count) + 7'd1), 5'(count - 6'd1)};
  endfunction

  logic [9:0]       total;
  logic [6:0]       unsat;
  logic [9:0]       dispatch_index;
  logic [10:0]      dispatch_trial;          // {pair, a, b}
  logic [LANES-1:0] dispatch_next_lane;
  logic [9:0]       retire_index;
  logic [10:0]      retire_trial;
  logic [LANES-1:0] retire_lane;
  logic [10:0]      pair_limit;

  assign pair_limit = 11'(cand_count) + 11'(cand_pairs);

  // COMMIT STAGES
  logic                 commit_stage;
  logic                 commit_late;
  logic                 commit_third;
  logic                 commit_fourth;
  logic                 cm_pair;
  logic [4:0]           cm_a;
  logic [4:0]           cm_b;
  logic [ROWS-1:0]      cm_a_active;
  logic [ROWS-1:0]      cm_a_value;
  logic [ROWS-1:0][8:0] cm_a_check;
  logic [ROWS-1:0]      cm_b_active;
  logic [ROWS-1:0]      cm_b_value;
  logic [ROWS-1:0][8:0] cm_b_check;
  logic [ROWS-1:0]      cm_same;

  // RETIREMENT
  logic             lane_ready;
  logic [4:0]       delta;
  logic [7:0]       new_unsat;
  logic             retire;
  logic             commit;
  logic             last;
  logic             end_run;
  logic [QW-1:0]    queue_count;

  always_comb begin
    lane_ready = |(retire_lane & result_valid);
    delta = '0;
    for (int l = 0; l < LANES; l++) begin
      if (retire_lane[l]) begin
        delta = delta | result_delta[l];
      end
    end
    new_unsat = 8'(unsat) + {{3{delta[4]}}, delta};
    retire = (phase == RUN) && (retire_index < total) && lane_ready && !commit_stage && !commit_late
             && !deadline && (int'(queue_count) <= QUEUE - 4);
    commit = retire && delta[4];
    last = retire && ((retire_index + 10'd1 == total) || (commit && (new_unsat == 8'd0)));
    end_run = (phase == RUN) && (last || deadline || (retire_index >= total));
  end

  assign lane_retire = retire ? retire_lane : '0;
  assign priority_lane = retire_lane;
  assign trials = 12'(retire_index);

  // DISPATCH
  // The ranked list has one read port. A trial reads candidate a, then candidate b if it is a pair,
  // and reaches the lanes three cycles after it starts. The commit reads the port in its stages 2 and
  // 3, so a dispatch does not start in stages 1 to 3.
  logic             dispatch_go;
  logic             read_second;
  logic             d1_valid;
  logic             d2_valid;
  logic [LANES-1:0] d1_lane;
  logic [LANES-1:0] d2_lane;
  logic             d1_pair;
  logic             d2_pair;
  logic [4:0]       d1_b;

  assign read_second = d1_valid && d1_pair;
  assign dispatch_go = (phase == RUN) && !end_run && (dispatch_index < total)
                       && (dispatch_index < retire_index + 10'(LANES))
                       && !commit_stage && !commit_late && !commit_third && !read_second;

  // UNDO STAGES
  logic [6:0]  undo_left;
  logic        u1_valid;
  logic        u2_valid;
  logic        u3_valid;
  logic        u4_valid;
  logic [20:0] u3_entry;
  logic [7:0]  u4_write;
  logic [7:0]  u4_old;
  logic        u5_valid;
  logic [7:0]  u5_write;
  logic [7:0]  u5_old;
  logic [ROWS-1:0][8:0] u5_check;
  logic        undo_issue;

  assign undo_issue = (phase == UNDO) && (undo_left != '0)
                      && (int'(queue_count) + int'(u1_valid) + int'(u2_valid) + int'(u3_valid)
                          + int'(u4_valid) < QUEUE);

  // RANK SELECT
  // The read port selects are kept as copies of their stage registers, so that the late read of the
  // ranked list starts from lightly loaded flops. No retire, and so no new cm_pair, can fall in the
  // late commit stage.
  logic rank_a;        // commit_late
  logic rank_b;        // commit_third with a pair
  logic rank_second;   // read_second

  always_ff @(posedge clk) begin
    if (reset) begin
      rank_a <= 1'b0;
      rank_b <= 1'b0;
    end else begin
      rank_a <= commit_stage;
      rank_b <= commit_late && cm_pair;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || phase != RUN) begin
      rank_second <= 1'b0;
    end else begin
      rank_second <= dispatch_go && dispatch_trial[10];
    end
  end

  always_comb begin
    if (rank_a) begin
      read_rank = cm_a;
    end else if (rank_b) begin
      read_rank = cm_b;
    end else if (phase == UNDO) begin
      read_rank = u3_entry[4:0];
    end else if (rank_second) begin
      read_rank = d1_b;
    end else begin
      read_rank = dispatch_trial[9:5];
    end
  end

  always_ff @(posedge clk) begin
    if (reset || phase != RUN) begin
      d1_valid <= 1'b0;
      d2_valid <= 1'b0;
      dispatch_valid <= 1'b0;
    end else begin
      d1_valid <= dispatch_go;
      d2_valid <= d1_valid;
      dispatch_valid <= d2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch_go) begin
      d1_lane <= dispatch_next_lane;
      d1_pair <= dispatch_trial[10];
      d1_b <= dispatch_trial[4:0];
    end
    d2_lane <= d1_lane;
    d2_pair <= d1_pair;
  end

  // Checks arrive in column order and leave indexed by row, since a variable has one check per row.
  logic [ROWS-1:0]      row_hit;
  logic [ROWS-1:0][8:0] row_check;
  logic [ROWS-1:0]      held_a_valid;
  logic [ROWS-1:0][8:0] held_a_check;
  logic [ROWS-1:0]      pair_b_valid;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      row_hit[r] = 1'b0;
      row_check[r] = '0;
      for (int e = 0; e < 4; e++) begin
        if (read_data[12 * e + 9 +: 3] == 3'(r)) begin
          row_hit[r] = 1'b1;
          row_check[r] = row_check[r] | read_data[12 * e +: 9];
        end
      end
      pair_b_valid[r] = row_hit[r] && d2_pair;
    end
  end

  always_ff @(posedge clk) begin
    if (d1_valid) begin
      held_a_valid <= row_hit;
      held_a_check <= row_check;
    end
  end

  always_ff @(posedge clk) begin
    if (d2_valid) begin
      dispatch_lane <= d2_lane;
      dispatch_a_valid <= held_a_valid;
      dispatch_a_check <= held_a_check;
      dispatch_b_valid <= pair_b_valid;
      dispatch_b_check <= row_check;
      for (int r = 0; r < ROWS; r++) begin
        dispatch_cancel[r] <= held_a_valid[r] && pair_b_valid[r] && (held_a_check[r] == row_check[r]);
        dispatch_same[r] <= held_a_valid[r] && pair_b_valid[r] && (held_a_check[r][8:4] == row_check[r][8:4]);
      end
    end
  end

  // The undo writes each check back to its value before the flip. The entry's checks are indexed by
  // row in stage 4 and written in stage 5.
  always_ff @(posedge clk) begin
    u5_write <= u4_write & row_hit;
    u5_old <= u4_old;
    u5_check <= row_check;
  end

  // PHASE
  logic       drained;
  logic       undone;
  logic [1:0] finish_wait;
  logic       p1_valid;
  logic       p2_valid;
  logic       p3_valid;
  logic       p4_valid;
  logic [6:0] log_count;

  assign drained = !commit_stage && !commit_late && !commit_third && !commit_fourth
                   && (queue_count == '0) && !p1_valid && !p2_valid && !p3_valid && !p4_valid;
  assign undone = drained && (undo_left == '0) && !u1_valid && !u2_valid && !u3_valid && !u4_valid
                  && !u5_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= IDLE;
      total <= '0;
      unsat <= '0;
      dispatch_index <= '0;
      retire_index <= '0;
      dispatch_trial <= '0;
      retire_trial <= '0;
      dispatch_next_lane <= '0;
      retire_lane <= '0;
      trial_start <= 1'b0;
      trial_end <= 1'b0;
      done <= 1'b0;
      fixed <= 1'b0;
      finish_wait <= '0;
    end else begin
      trial_start <= 1'b0;
      trial_end <= 1'b0;
      done <= 1'b0;
      case (phase)
        IDLE: begin
          if (begin_trials) begin
            phase <= RUN;
            trial_start <= 1'b1;
            unsat <= unsat_count;
            total <= (pair_limit < 11'(TRIALS)) ? 10'(pair_limit) : 10'(TRIALS);
            dispatch_index <= '0;
            retire_index <= '0;
            dispatch_trial <= '0;
            retire_trial <= '0;
            dispatch_next_lane <= LANES'(1);
            retire_lane <= LANES'(1);
          end
        end
        RUN: begin
          if (dispatch_go) begin
            dispatch_index <= dispatch_index + 10'd1;
            dispatch_trial <= next_trial(dispatch_trial, cand_count);
            dispatch_next_lane <= {dispatch_next_lane[LANES-2:0], dispatch_next_lane[LANES-1]};
          end
          if (retire) begin
            retire_index <= retire_index + 10'd1;
            retire_trial <= next_trial(retire_trial, cand_count);
            retire_lane <= {retire_lane[LANES-2:0], retire_lane[LANES-1]};
          end
          if (commit) begin
            unsat <= new_unsat[6:0];
          end
          if (end_run) begin
            phase <= DRAIN;
            trial_end <= 1'b1;
          end
        end
        DRAIN: begin
          if (drained) begin
            phase <= (unsat == '0) ? FINISH : UNDO;
            finish_wait <= 2'd2;
          end
        end
        UNDO: begin
          if (undone) begin
            phase <= FINISH;
            finish_wait <= 2'd2;
          end
        end
        FINISH: begin
          if (finish_wait == 2'd0) begin
            phase <= IDLE;
            done <= 1'b1;
            fixed <= (unsat == '0);
          end else begin
            finish_wait <= finish_wait - 2'd1;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  assign lane_flush = (phase == DRAIN) || (phase == UNDO) || (phase == FINISH);

  // COMMIT
  // Stage 1 broadcasts the toggles to the lanes and writes the first syndrome word of each bank.
  // Stage 2 writes a second word where the two flips of a pair fall in different words of one bank.
  // Syndrome reads are held during both stages so that no read meets a write of the commit.
  // Stages 2 and 3 read the locations of a and b, which enter the flip queue in stages 3 and 4.
  always_ff @(posedge clk) begin
    if (reset) begin
      commit_stage <= 1'b0;
      commit_late <= 1'b0;
      commit_third <= 1'b0;
      commit_fourth <= 1'b0;
    end else begin
      commit_stage <= commit;
      commit_late <= commit_stage;
      commit_third <= commit_late;
      commit_fourth <= commit_third && cm_pair;
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      cm_pair <= retire_trial[10];
      cm_a <= retire_trial[9:5];
      cm_b <= retire_trial[4:0];
      for (int l = 0; l < LANES; l++) begin
        if (retire_lane[l]) begin
          cm_a_active <= slot_a_active[l];
          cm_a_value <= slot_a_value[l];
          cm_a_check <= slot_a_check[l];
          cm_b_active <= slot_b_active[l];
          cm_b_value <= slot_b_value[l];
          cm_b_check <= slot_b_check[l];
          cm_same <= slot_same[l];
        end
      end
    end
  end

  assign commit_valid = commit_stage;
  assign commit_a_valid = cm_a_active;
  assign commit_a_check = cm_a_check;
  assign commit_b_valid = cm_b_active;
  assign commit_b_check = cm_b_check;
  assign syn_hold = commit_stage || commit_late;

  // SYNDROME WRITES
  logic [ROWS-1:0] merge;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      merge[r] = cm_a_active[r] && cm_b_active[r] && cm_same[r];
      syn_write[r] = 1'b0;
      syn_write_word[r] = '0;
      syn_write_data[r] = '0;
      syn_write_mask[r] = '0;
      if (commit_stage) begin
        if (cm_a_active[r]) begin
          syn_write[r] = 1'b1;
          syn_write_word[r] = cm_a_check[r][8:4];
          syn_write_mask[r][cm_a_check[r][3:0]] = 1'b1;
          syn_write_data[r][cm_a_check[r][3:0]] = !cm_a_value[r];
          if (merge[r]) begin
            syn_write_mask[r][cm_b_check[r][3:0]] = 1'b1;
            syn_write_data[r][cm_b_check[r][3:0]] = !cm_b_value[r];
          end
        end else if (cm_b_active[r]) begin
          syn_write[r] = 1'b1;
          syn_write_word[r] = cm_b_check[r][8:4];
          syn_write_mask[r][cm_b_check[r][3:0]] = 1'b1;
          syn_write_data[r][cm_b_check[r][3:0]] = !cm_b_value[r];
        end
      end else if (commit_late) begin
        if (cm_a_active[r] && cm_b_active[r] && !merge[r]) begin
          syn_write[r] = 1'b1;
          syn_write_word[r] = cm_b_check[r][8:4];
          syn_write_mask[r][cm_b_check[r][3:0]] = 1'b1;
          syn_write_data[r][cm_b_check[r][3:0]] = !cm_b_value[r];
        end
      end else if (u5_valid && u5_write[r]) begin
        syn_write[r] = 1'b1;
        syn_write_word[r] = u5_check[r][8:4];
        syn_write_mask[r][u5_check[r][3:0]] = 1'b1;
        syn_write_data[r][u5_check[r][3:0]] = u5_old[r];
      end
    end
  end

  // FLIP LOG
  // Entry: {check written[7:0], check value before the flip[7:0], rank[4:0]}, one bit per row, upper
  // bits 0. A check that both flips of a pair toggle is left out, since the pair leaves it unchanged.
  always_ff @(posedge clk) begin
    if (reset || phase == IDLE) begin
      log_count <= '0;
    end else if (commit_stage || (commit_late && cm_pair)) begin
      log_count <= log_count + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      log_en <= 1'b0;
      log_we <= 1'b0;
    end else begin
      log_en <= commit_stage || (commit_late && cm_pair) || undo_issue;
      log_we <= commit_stage || (commit_late && cm_pair);
    end
  end

  // The log depth is bounded by the commits: each lowers U by at least 2 from at most 64.
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (log_count <= 7'd64)
        else $error("flip log holds more than 64 entries");
    end
  end

  always_ff @(posedge clk) begin
    if (commit_stage) begin
      log_addr <= 8'(log_count);
      log_wdata <= {11'd0, cm_a_active, cm_a_value, cm_a};
    end else if (commit_late && cm_pair) begin
      log_addr <= 8'(log_count);
      log_wdata <= {11'd0, cm_b_active, cm_b_value, cm_b};
    end else if (undo_issue) begin
      log_addr <= 8'(undo_left - 7'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      undo_left <= '0;
      u1_valid <= 1'b0;
      u2_valid <= 1'b0;
      u3_valid <= 1'b0;
      u4_valid <= 1'b0;
      u5_valid <= 1'b0;
    end else begin
      if (phase == DRAIN && drained) begin
        undo_left <= log_count;
      end else if (undo_issue) begin
        undo_left <= undo_left - 7'd1;
      end
      u1_valid <= undo_issue;
      u2_valid <= u1_valid;
      u3_valid <= u2_valid;
      u4_valid <= u3_valid;
      u5_valid <= u4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (u2_valid) begin
      u3_entry <= log_rdata[20:0];
    end
    if (u3_valid) begin
      u4_write <= u3_entry[20:13];
      u4_old <= u3_entry[12:5];
    end
  end

  // FLIP QUEUE
  // Locations {addr, bank, field} of hard decisions to invert, in commit order or in undo order.
  logic [QUEUE-1:0][15:0] queue;
  logic                   push;
  logic [15:0]            push_loc;
  logic                   pop;

  assign push = commit_third || commit_fourth || u4_valid;
  assign push_loc = ~read_data[63:48];

  always_ff @(posedge clk) begin
    if (reset || phase == IDLE) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count - QW'(pop) + QW'(push);
    end
  end

  logic [QUEUE-1:0][15:0] next_queue;
  logic [QW-2:0]          fill;

  always_comb begin
    next_queue = queue;
    fill = queue_count[QW-2:0];
    if (pop) begin
      for (int i = 0; i < QUEUE - 1; i++) begin
        next_queue[i] = queue[i + 1];
      end
      fill = queue_count[QW-2:0] - 1'b1;
    end
    if (push) begin
      next_queue[fill] = push_loc;
    end
  end

  always_ff @(posedge clk) begin
    queue <= next_queue;
  end

  // FLIP ENGINE
  // Read, invert and write back one reliability word per flip: read in the cycle after issue, write
  // four cycles after issue. The bank has no write mask, so a flip waits while an earlier flip to the
  // same word is between its read and its write. It also waits one and three cycles after a flip to the
  // same bank, so that it neither replaces the word held for that flip's write nor reads in its cycle.
  logic [3:0] p1_bank;
  logic [3:0] p2_bank;
  logic [3:0] p3_bank;
  logic [7:0] p1_addr;
  logic [7:0] p2_addr;
  logic [7:0] p3_addr;
  logic [3:0] p3_field;
  logic [3:0] p1_field;
  logic [3:0] p2_field;
  logic [15:0] head;
  logic        hazard;

  assign head = queue[0];
  assign hazard = (p1_valid && (p1_bank == head[7:4]))
                  || (p2_valid && (p2_bank == head[7:4]) && (p2_addr == head[15:8]))
                  || (p3_valid && (p3_bank == head[7:4]));
  assign pop = (queue_count != '0) && !hazard;

  always_ff @(posedge clk) begin
    if (reset) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
      p4_valid <= 1'b0;
    end else begin
      p1_valid <= pop;
      p2_valid <= p1_valid;
      p3_valid <= p2_valid;
      p4_valid <= p3_valid;
    end
  end

  always_ff @(posedge clk) begin
    p1_bank <= head[7:4];
    p1_addr <= head[15:8];
    p1_field <= head[3:0];
    p2_bank <= p1_bank;
    p2_addr <= p1_addr;
    p2_field <= p1_field;
    p3_bank <= p2_bank;
    p3_addr <= p2_addr;
    p3_field <= p2_field;
  end

  always_comb begin
    flip_read_bank = '0;
    flip_write_bank = '0;
    for (int b = 0; b < REL_BANKS; b++) begin
      flip_read_bank[b] = (head[7:4] == 4'(b));
      flip_write_bank[b] = (p3_bank == 4'(b));
    end
  end

  assign flip_read = pop;
  assign flip_read_addr = head[15:8];
  assign flip_write = p3_valid;
  assign flip_write_addr = p3_addr;
  assign flip_write_field = p3_field;

endmodule
