// Walk lane that scores the variables of its unsatisfied check and later evaluates flip trials.
module ppu_walk_lane import ppu_pkg::*; #(
  parameter int SLOTS = 4          // at least ROWS / 2: the trial checks use the slots
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       clear,
  input  logic                       trial_mode,

  // EXPANSION STEPS
  input  logic                       batch_load,      // take the check of the next batch
  input  logic                       batch_active,
  input  logic [8:0]                 batch_check,
  input  logic                       step_valid,
  input  logic [3:0]                 step_other,      // entries outside the batch row
  input  logic [3:0][2:0]            step_rows,
  input  logic [3:0][8:0]            step_offset,     // (s - s_e) mod 512
  input  logic [8:0]                 step_shift,
  input  logic [7:0]                 base_rem,        // one cycle after the step
  input  logic [7:0]                 base_addr,       // four cycles after the step
  output logic                       step_ready,
  output logic [2:0]                 backlog,
  output logic                       idle,

  // CANDIDATES
  input  logic                       threshold_valid,
  input  logic [21:0]                threshold_key,
  output logic                       cand_valid,
  output logic [69:0]                cand_data,
  input  logic                       cand_take,

  // TRIALS
  input  logic                       trial_load,
  input  logic [ROWS-1:0]            trial_a_valid,
  input  logic [ROWS-1:0][8:0]       trial_a_check,
  input  logic [ROWS-1:0]            trial_b_valid,
  input  logic [ROWS-1:0][8:0]       trial_b_check,
  input  logic [ROWS-1:0]            trial_cancel,
  input  logic [ROWS-1:0]            trial_same,
  input  logic                       trial_retire,
  input  logic                       trial_flush,
  input  logic                       commit_valid,
  input  logic [ROWS-1:0]            commit_a_valid,
  input  logic [ROWS-1:0][8:0]       commit_a_check,
  input  logic [ROWS-1:0]            commit_b_valid,
  input  logic [ROWS-1:0][8:0]       commit_b_check,
  output logic                       result_valid,
  output logic [4:0]                 result_delta,
  output logic [ROWS-1:0]            slot_a_active,
  output logic [ROWS-1:0]            slot_a_value,
  output logic [ROWS-1:0][8:0]       slot_a_check,
  output logic [ROWS-1:0]            slot_b_active,
  output logic [ROWS-1:0]            slot_b_value,
  output logic [ROWS-1:0][8:0]       slot_b_check,
  output logic [ROWS-1:0]            slot_same,       // a and b checks share a syndrome word

  // BANK PORTS
  output logic                       syn_req_valid,
  output logic [SYN_BANKS-1:0]       syn_req_bank,
  output logic [4:0]                 syn_req_word,
  input  logic                       syn_grant,
  input  logic [SYN_BANKS-1:0][15:0] syn_data,
  output logic                       rel_req_valid,
  output logic [REL_BANKS-1:0]       rel_req_bank,
  output logic [7:0]                 rel_req_addr,
  output logic [3:0]                 rel_req_field,
  input  logic                       rel_grant,
  input  logic [REL_BANKS-1:0][3:0]  rel_field       // reliability of the field each bank was read for
);

  localparam int SW = (SLOTS > 1) ? $clog2(SLOTS) : 1;

  function automatic logic [SW-1:0] next_slot(input logic [SW-1:0] slot);
    return (int'(slot) == SLOTS - 1) ? '0 : slot + 1'b1;
  endfunction

  // BATCH CHECK
  logic       active;
  logic [8:0] check;
  logic       lane_step;

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      active <= 1'b0;
    end else if (batch_load) begin
      active <= batch_active;
    end
  end

  always_ff @(posedge clk) begin
    if (batch_load) begin
      check <= batch_check;
    end
  end

  assign lane_step = step_valid && active;

  // SLOT BUFFER
  logic [SLOTS-1:0]           slot_busy;
  logic [SLOTS-1:0]           slot_fresh;      // syndrome reads not all queued yet
  logic [SLOTS-1:0][3:0]      slot_todo;
  logic [SLOTS-1:0][3:0]      slot_wait;
  logic [SLOTS-1:0][1:0]      slot_degree;     // other unsatisfied checks
  logic [SLOTS-1:0]           slot_located;
  logic [SLOTS-1:0]           slot_rel_todo;
  logic [SLOTS-1:0]           slot_rel_wait;
  logic [SLOTS-1:0][3:0]      slot_rel;
  logic [SLOTS-1:0][15:0]     slot_loc;        // {addr, bank, field}
  logic [SLOTS-1:0][47:0]     slot_checks;     // four {row, j}, or the trial checks
  logic [SLOTS-1:0]           cand_held;       // offered to the ranker
  logic [SW-1:0]              tail;
  logic [SW-1:0]              oldest;
  logic [SW-1:0]              syn_ptr;
  logic [SW-1:0]              rel_ptr;

  assign step_ready = !slot_busy[tail];

  logic [2:0] busy_count;

  always_comb begin
    busy_count = '0;
    for (int i = 0; i < SLOTS; i++) begin
      busy_count = busy_count + 3'(slot_busy[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset || clear || trial_mode) begin
      backlog <= '0;
    end else begin
      backlog <= busy_count;
    end
  end

  // LOCATION PIPELINE
  // The variable's code bit n = 512c + k sits at address n / 144, bank (n / 12) % 12, field n % 12.
  // With 512c = 144 base_addr + base_rem, the lane only divides x = base_rem + k (below 655).
  // With x = 64h + 4l + x[1:0] and t = h + l, x / 12 = (16h + l) / 3 = 5h + t / 3, since 15h is a
  // multiple of 3, and x % 12 = 4 (t % 3) + x[1:0]. 5h is split into 144s and 12s ahead, and the 12s
  // plus t / 3 stay below 24, so one carry gives the group and the bank.
  logic          s1_valid;
  logic          s2_valid;
  logic          s3_valid;
  logic          s4_valid;
  logic [SW-1:0] s1_slot;
  logic [SW-1:0] s2_slot;
  logic [SW-1:0] s3_slot;
  logic [SW-1:0] s4_slot;
  logic [8:0]    s1_offset;
  logic [9:0]    s2_sum;
  logic [3:0]    s3_field;
  logic [3:0]    s3_third;        // t / 3
  logic [2:0]    s3_fold_group;   // 5h / 12
  logic [3:0]    s3_fold_bank;    // 5h % 12
  logic [3:0]    s4_field;
  logic [3:0]    s4_bank;
  logic [2:0]    s4_group;
  logic [4:0]    fold;            // t
  logic [1:0]    fold_rest;       // t % 3, from h % 3 and l % 3 without the adder
  logic [5:0]    fold_five;       // 5h
  logic [4:0]    bank_sum;
  logic          bank_carry;

  assign fold = 5'(s2_sum[9:6]) + 5'(s2_sum[5:2]);
  assign fold_rest = 2'((3'(s2_sum[9:6] % 4'd3) + 3'(s2_sum[5:2] % 4'd3)) % 3'd3);
  assign fold_five = 6'(s2_sum[9:6]) * 6'd5;
  assign bank_sum = 5'(s3_fold_bank) + 5'(s3_third);
  assign bank_carry = bank_sum >= 5'd12;

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s1_valid <= lane_step;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_slot <= tail;
    s1_offset <= check + step_shift;
    s2_slot <= s1_slot;
    s2_sum <= 10'(s1_offset) + 10'(base_rem);
    s3_slot <= s2_slot;
    s3_field <= {fold_rest, s2_sum[1:0]};
    s3_third <= 4'(fold / 5'd3);
    s3_fold_group <= 3'(fold_five / 6'd12);
    s3_fold_bank <= 4'(fold_five % 6'd12);
    s4_slot <= s3_slot;
    s4_field <= s3_field;
    s4_bank <= bank_carry ? 4'(bank_sum - 5'd12) : 4'(bank_sum);
    s4_group <= s3_fold_group + 3'(bank_carry);
  end

  // SYNDROME REQUEST SOURCES
  // Expansion walks the slots in order. A trial queues one read per row and candidate, or one read
  // for both candidates when their checks share a word.
  logic [3:0]      ptr_todo;
  logic [1:0]      ptr_entry;
  logic [3:0]      ptr_rest;
  logic            expand_next;
  logic            expand_pass;

  always_comb begin
    ptr_todo = slot_todo[syn_ptr];
    ptr_entry = 2'd0;
    for (int e = 3; e >= 0; e--) begin
      if (ptr_todo[e]) begin
        ptr_entry = 2'(e);
      end
    end
    ptr_rest = ptr_todo;
    ptr_rest[ptr_entry] = 1'b0;
    expand_next = !trial_mode && slot_busy[syn_ptr] && slot_fresh[syn_ptr] && (ptr_todo != 4'd0);
  end

  logic                 trial_valid;
  logic [ROWS-1:0][8:0] ta_check;
  logic [ROWS-1:0][8:0] tb_check;
  logic [ROWS-1:0]      t_same;
  logic [ROWS-1:0]      ta_todo;
  logic [ROWS-1:0]      tb_todo;
  logic [ROWS-1:0]      ta_granted;
  logic [ROWS-1:0]      tb_granted;
  logic [ROWS-1:0]      ta_ok;
  logic [ROWS-1:0]      tb_ok;
  logic [ROWS-1:0]      ta_data;
  logic [ROWS-1:0]      tb_data;
  logic [ROWS-1:0]      ta_fix;
  logic [ROWS-1:0]      tb_fix;
  logic [ROWS-1:0]      ta_active;       // valid and not cancelled by the pair
  logic [ROWS-1:0]      tb_active;

  // Check j of candidate a in row r sits in field 2 * (r % 2) of slot r / 2, that of b in the
  // field after it.
  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      ta_check[r] = slot_checks[r / 2][24 * (r % 2) +: 9];
      tb_check[r] = slot_checks[r / 2][24 * (r % 2) + 12 +: 9];
    end
  end

  logic [2*ROWS-1:0] trial_todo;
  logic [3:0]        trial_pick;
  logic              trial_next;
  logic [2:0]        trial_row;
  logic              trial_is_b;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      trial_todo[2 * r] = ta_todo[r];
      trial_todo[2 * r + 1] = tb_todo[r];
    end
    trial_pick = 4'd0;
    for (int i = 2 * ROWS - 1; i >= 0; i--) begin
      if (trial_todo[i]) begin
        trial_pick = 4'(i);
      end
    end
    trial_row = trial_pick[3:1];
    trial_is_b = trial_pick[0];
    trial_next = trial_mode && (trial_todo != '0);
  end

  // SYNDROME REQUEST PICK
  // A pick is a one-hot select of the slot entry that holds its check, with the fixed part of its tag.
  // Entry e of slot s is select bit 4s + e, so that in trial mode the entry of row r and candidate b is
  // bit 2r + b. Up to two picks wait ahead of the head. A new pick is taken only while at most one
  // waits, so the todo bits and the slot pointer never wait for this cycle's grant.
  localparam int PICKS = 4 * SLOTS;
  localparam int PE = 1 + PICKS + 5 + 2;             // {trial, select, tag bits 10:6, cover}

  logic                  syn_next;
  logic                  syn_load;
  logic [3:0]            ptr_first;
  logic [2*ROWS-1:0]     trial_first;
  logic [PICKS-1:0]      next_hot;
  logic [4:0]            next_prefix;
  logic [1:0]            next_cover;
  logic [PE-1:0]         next_pick;
  logic [1:0]            syn_pick_valid;
  logic [1:0][PE-1:0]    syn_pick;
  logic [1:0]            syn_pick_trial;
  logic [1:0][PICKS-1:0] syn_pick_hot;
  logic [1:0][4:0]       syn_pick_prefix;
  logic [1:0][1:0]       syn_pick_cover;
  logic [PE-1:0]         pick_granted;       // entry 0 after a grant in this cycle
  logic [PE-1:0]         pick_held;          // entry 0 without one
  logic [1:0]            valid_granted;
  logic [1:0]            valid_held;
  logic                  syn_head_valid;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      ptr_first[e] = ptr_todo[e] && ((ptr_todo & ((4'd1 << e) - 4'd1)) == 4'd0);
    end
    for (int i = 0; i < 2 * ROWS; i++) begin
      trial_first[i] = trial_todo[i] && ((trial_todo & ((16'd1 << i) - 16'd1)) == '0);
    end
    next_hot = '0;
    next_cover = '0;
    if (trial_mode) begin
      next_hot[2*ROWS-1:0] = trial_first;
      next_prefix = {trial_row, 2'd0};
      for (int r = 0; r < ROWS; r++) begin
        next_cover[1] = next_cover[1] || trial_first[2 * r];
        next_cover[0] = next_cover[0] || trial_first[2 * r + 1] || (trial_first[2 * r] && tb_active[r] && t_same[r]);
      end
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (int'(syn_ptr) == i) begin
          next_hot[4 * i +: 4] = ptr_first;
        end
      end
      next_prefix = {3'(syn_ptr), ptr_entry};
    end
  end

  assign syn_next = trial_mode ? trial_next : expand_next;
  assign syn_load = syn_next && !syn_pick_valid[1];
  assign next_pick = {trial_mode, next_hot, next_prefix, next_cover};

  for (genvar k = 0; k < 2; k++) begin : g_pick
    assign syn_pick_trial[k] = syn_pick[k][PE-1];
    assign syn_pick_hot[k] = syn_pick[k][PE-2 -: PICKS];
    assign syn_pick_prefix[k] = syn_pick[k][6:2];
    assign syn_pick_cover[k] = syn_pick[k][1:0];
  end

  // Both outcomes of this cycle's grant are formed from registers, and the grant only chooses between
  // them. A grant takes the head, and entry 0 moves into it. Without one, entry 0 moves only into an
  // empty head.
  always_comb begin
    pick_granted = syn_pick_valid[1] ? syn_pick[1] : next_pick;
    valid_granted = {1'b0, syn_pick_valid[1] || syn_load};
    if (syn_pick_valid[0] && !syn_head_valid) begin
      pick_held = pick_granted;
      valid_held = valid_granted;
    end else begin
      pick_held = syn_pick_valid[0] ? syn_pick[0] : next_pick;
      valid_held = {syn_pick_valid[1] || (syn_pick_valid[0] && syn_load), syn_pick_valid[0] || syn_load};
    end
  end

  always_ff @(posedge clk) begin
    if (reset || clear || trial_flush) begin
      syn_pick_valid <= '0;
    end else begin
      syn_pick_valid <= syn_grant ? valid_granted : valid_held;
    end
  end

  always_ff @(posedge clk) begin
    syn_pick[0] <= syn_grant ? pick_granted : pick_held;
    if (!syn_pick_valid[1]) begin
      syn_pick[1] <= next_pick;
    end
  end

  // SYNDROME REQUEST HEAD
  // Tag: {slot or row[2:0], entry[1:0], bit[3:0], cover a, cover b}
  // The head reloads whenever it is empty or granted, and its bank select is zero while it is empty, so
  // that the crossbar needs no valid term ahead of its bank compares.
  logic [SYN_BANKS-1:0] syn_head_bank;
  logic [4:0]           syn_head_word;
  logic [10:0]          syn_head_tag;
  logic [2:0]           syn_head_row;
  logic [11:0]          syn_pick_check;
  logic [SYN_BANKS-1:0] syn_next_bank;
  logic [4:0]           syn_next_word;
  logic [10:0]          syn_next_tag;
  logic [2:0]           syn_next_row;
  logic                 syn_granted;

  always_comb begin
    syn_pick_check = '0;
    for (int i = 0; i < PICKS; i++) begin
      if (syn_pick_hot[0][i]) begin
        syn_pick_check = syn_pick_check | slot_checks[i / 4][12 * (i % 4) +: 12];
      end
    end
    syn_next_word = syn_pick_check[8:4];
    if (syn_pick_trial[0]) begin
      syn_next_row = syn_pick_prefix[0][4:2];
      syn_next_tag = {syn_pick_prefix[0], 4'd0, syn_pick_cover[0]};
    end else begin
      syn_next_row = syn_pick_check[11:9];
      syn_next_tag = {syn_pick_prefix[0], syn_pick_check[3:0], 2'd0};
    end
    syn_next_bank = '0;
    if (syn_pick_valid[0]) begin
      syn_next_bank[syn_next_row] = 1'b1;
    end
  end

  assign syn_granted = syn_head_valid && syn_grant;

  // As for the picks, the grant only chooses between the next request and the one held.
  always_ff @(posedge clk) begin
    if (reset || clear || trial_flush) begin
      syn_head_valid <= 1'b0;
      syn_head_bank <= '0;
    end else if (syn_grant) begin
      syn_head_valid <= syn_pick_valid[0];
      syn_head_bank <= syn_next_bank;
    end else if (!syn_head_valid) begin
      syn_head_valid <= syn_pick_valid[0];
      syn_head_bank <= syn_next_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (syn_grant || !syn_head_valid) begin
      syn_head_word <= syn_next_word;
      syn_head_tag <= syn_next_tag;
      syn_head_row <= syn_next_row;
    end
  end

  assign syn_req_valid = syn_head_valid;
  assign syn_req_bank = syn_head_bank;
  assign syn_req_word = syn_head_word;

  assign expand_pass = !trial_mode && slot_busy[syn_ptr] && slot_fresh[syn_ptr]
                       && ((ptr_todo == 4'd0) || (syn_load && (ptr_rest == 4'd0)));

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      syn_ptr <= '0;
    end else if (expand_pass) begin
      syn_ptr <= next_slot(syn_ptr);
    end
  end

  // SYNDROME RESPONSES
  // A grant in cycle g has its word in syn_data in cycle g + 3.
  logic [2:0]                      syn_track_valid;
  logic [2:0][2:0]                 syn_track_row;
  logic [2:0][10:0]                syn_track_tag;
  logic                            syn_resp_valid;
  logic [15:0]                     syn_resp_word;
  logic [10:0]                     syn_resp_tag;
  logic [15:0]                     syn_pick_word;

  always_comb begin
    syn_pick_word = '0;
    for (int b = 0; b < SYN_BANKS; b++) begin
      if (syn_track_row[2] == 3'(b)) begin
        syn_pick_word = syn_pick_word | syn_data[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      syn_track_valid <= '0;
      syn_resp_valid <= 1'b0;
    end else begin
      syn_track_valid <= {syn_track_valid[1:0], syn_granted};
      syn_resp_valid <= syn_track_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    syn_track_row[0] <= syn_head_row;
    syn_track_tag[0] <= syn_head_tag;
    syn_track_row[2:1] <= syn_track_row[1:0];
    syn_track_tag[2:1] <= syn_track_tag[1:0];
    syn_resp_word <= syn_pick_word;
    syn_resp_tag <= syn_track_tag[2];
  end

  logic [SW-1:0] resp_slot;
  logic [1:0]    resp_entry;
  logic          resp_bit;
  logic [2:0]    resp_row;
  logic          resp_a_bit;
  logic          resp_b_bit;

  assign resp_slot = syn_resp_tag[8 +: SW];
  assign resp_entry = syn_resp_tag[7:6];
  assign resp_bit = syn_resp_word[syn_resp_tag[5:2]];
  assign resp_row = syn_resp_tag[10:8];

  // RELIABILITY REQUEST HEAD
  logic                 rel_head_valid;
  logic [REL_BANKS-1:0] rel_head_bank;
  logic [3:0]           rel_head_index;
  logic [7:0]           rel_head_addr;
  logic [SW-1:0]        rel_head_slot;
  logic [3:0]           rel_head_field;
  logic                 rel_next;
  logic                 rel_load;
  logic                 rel_granted;
  logic [15:0]          rel_next_loc;
  logic [REL_BANKS-1:0] rel_next_bank;

  always_comb begin
    rel_next_loc = slot_loc[rel_ptr];
    rel_next_bank = '0;
    for (int b = 0; b < REL_BANKS; b++) begin
      if (rel_next_loc[7:4] == 4'(b)) begin
        rel_next_bank[b] = 1'b1;
      end
    end
    rel_next = !trial_mode && slot_busy[rel_ptr] && slot_rel_todo[rel_ptr];
  end

  assign rel_granted = rel_head_valid && rel_grant;
  assign rel_load = rel_next && (!rel_head_valid || rel_grant);

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      rel_head_valid <= 1'b0;
      rel_ptr <= '0;
    end else begin
      if (rel_load) begin
        rel_head_valid <= 1'b1;
      end else if (rel_grant) begin
        rel_head_valid <= 1'b0;
      end
      if (rel_load) begin
        rel_ptr <= next_slot(rel_ptr);
      end
    end
  end

  // The bank select is zero while the head is empty, as for the syndrome head.
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      rel_head_bank <= '0;
    end else if (rel_load) begin
      rel_head_bank <= rel_next_bank;
    end else if (rel_grant) begin
      rel_head_bank <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rel_load) begin
      rel_head_index <= rel_next_loc[7:4];
      rel_head_addr <= rel_next_loc[15:8];
      rel_head_slot <= rel_ptr;
      rel_head_field <= rel_next_loc[3:0];
    end
  end

  assign rel_req_valid = rel_head_valid;
  assign rel_req_bank = rel_head_bank;
  assign rel_req_addr = rel_head_addr;
  assign rel_req_field = rel_head_field;

  // RELIABILITY RESPONSES
  // A grant in cycle g has its field in rel_field in cycle g + 4.
  logic [3:0]                  rel_track_valid;
  logic [3:0][3:0]             rel_track_bank;
  logic [3:0][SW-1:0]          rel_track_slot;
  logic                        rel_resp_valid;
  logic [SW-1:0]               rel_resp_slot;
  logic [3:0]                  rel_resp_value;
  logic [3:0]                  rel_pick;

  always_comb begin
    rel_pick = '0;
    for (int b = 0; b < REL_BANKS; b++) begin
      if (rel_track_bank[3] == 4'(b)) begin
        rel_pick = rel_pick | rel_field[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      rel_track_valid <= '0;
      rel_resp_valid <= 1'b0;
    end else begin
      rel_track_valid <= {rel_track_valid[2:0], rel_granted};
      rel_resp_valid <= rel_track_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    rel_track_bank[0] <= rel_head_index;
    rel_track_slot[0] <= rel_head_slot;
    rel_track_bank[3:1] <= rel_track_bank[2:0];
    rel_track_slot[3:1] <= rel_track_slot[2:0];
    rel_resp_slot <= rel_track_slot[3];
    rel_resp_value <= rel_pick;
  end

  // CANDIDATE COMPLETION
  // A candidate is offered from its slot, which stays busy until the ranker takes it. Every slot is
  // judged against the threshold at once, so that a weak oldest slot frees itself without a select of
  // its key.
  // The lane judges against the threshold of the cycle before, and the location part of each key is
  // compared a cycle ahead, since a done slot's location has not changed for several cycles. The
  // threshold only rises within a sector, so a late one can pass a weak candidate to the ranker, which
  // drops it, but never drops a strong one.
  logic             weak_valid;
  logic [21:0]      weak_key;
  logic [SLOTS-1:0] slot_low_weak;  // location part at or below the threshold of the cycle before
  logic [SLOTS-1:0] slot_done;
  logic [SLOTS-1:0] slot_weak;
  logic [SLOTS-1:0] slot_drop;      // oldest, done and weak
  logic [5:0]       slot_high;
  logic             oldest_done;
  logic             oldest_weak;
  logic             complete;
  logic [SW-1:0]    cand_slot;

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      weak_valid <= 1'b0;
    end else begin
      weak_valid <= threshold_valid;
    end
  end

  always_ff @(posedge clk) begin
    weak_key <= threshold_key;
    for (int i = 0; i < SLOTS; i++) begin
      slot_low_weak[i] <= (~slot_loc[i] <= threshold_key[15:0]);
    end
  end

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_done[i] = slot_busy[i] && slot_located[i] && !slot_fresh[i] && !cand_held[i] && !slot_rel_wait[i]
                     && (slot_wait[i] == 4'd0);
      slot_high = {slot_degree[i], ~slot_rel[i]};
      slot_weak[i] = weak_valid && ((slot_high < weak_key[21:16])
                                    || ((slot_high == weak_key[21:16]) && slot_low_weak[i]));
      slot_drop[i] = (int'(oldest) == i) && slot_done[i] && slot_weak[i];
    end
    oldest_done = slot_done[oldest];
    oldest_weak = slot_weak[oldest];
    complete = oldest_done && (oldest_weak || !cand_valid);
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      cand_valid <= 1'b0;
      oldest <= '0;
    end else begin
      if (complete && !oldest_weak) begin
        cand_valid <= 1'b1;
      end else if (cand_take) begin
        cand_valid <= 1'b0;
      end
      if (complete) begin
        oldest <= next_slot(oldest);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (complete && !oldest_weak) begin
      cand_slot <= oldest;
    end
  end

  assign cand_data = {slot_degree[cand_slot], ~slot_rel[cand_slot], ~slot_loc[cand_slot],
                      slot_checks[cand_slot]};

  // SLOT UPDATES
  logic [47:0] step_checks;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      step_checks[12 * e +: 12] = {step_rows[e], check + step_offset[e]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      slot_busy <= '0;
      slot_fresh <= '0;
      slot_todo <= '0;
      slot_wait <= '0;
      slot_located <= '0;
      slot_rel_todo <= '0;
      slot_rel_wait <= '0;
      cand_held <= '0;
      tail <= '0;
    end else begin
      if (syn_resp_valid && !trial_mode) begin
        slot_wait[resp_slot][resp_entry] <= 1'b0;
      end
      if (rel_resp_valid) begin
        slot_rel_wait[rel_resp_slot] <= 1'b0;
      end
      if (syn_load && !trial_mode) begin
        slot_todo[syn_ptr][ptr_entry] <= 1'b0;
      end
      if (expand_pass) begin
        slot_fresh[syn_ptr] <= 1'b0;
      end
      if (rel_load) begin
        slot_rel_todo[rel_ptr] <= 1'b0;
      end
      if (s4_valid) begin
        slot_located[s4_slot] <= 1'b1;
        slot_rel_todo[s4_slot] <= 1'b1;
      end
      for (int i = 0; i < SLOTS; i++) begin
        if (slot_drop[i]) begin
          slot_busy[i] <= 1'b0;
        end
      end
      if (complete && !oldest_weak) begin
        cand_held[oldest] <= 1'b1;
      end
      if (cand_take) begin
        slot_busy[cand_slot] <= 1'b0;
        cand_held[cand_slot] <= 1'b0;
      end
      if (lane_step) begin
        slot_busy[tail] <= 1'b1;
        slot_fresh[tail] <= 1'b1;
        slot_todo[tail] <= step_other;
        slot_wait[tail] <= step_other;
        slot_located[tail] <= 1'b0;
        slot_rel_todo[tail] <= 1'b0;
        slot_rel_wait[tail] <= 1'b1;
        tail <= next_slot(tail);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (syn_resp_valid && !trial_mode && resp_bit && (slot_degree[resp_slot] != 2'd3)) begin
      slot_degree[resp_slot] <= slot_degree[resp_slot] + 2'd1;
    end
    if (rel_resp_valid) begin
      slot_rel[rel_resp_slot] <= rel_resp_value;
    end
    if (s4_valid) begin
      slot_loc[s4_slot] <= {base_addr + 8'(s4_group), s4_bank, s4_field};
    end
    if (lane_step) begin
      slot_degree[tail] <= 2'd0;
      slot_checks[tail] <= step_checks;
    end
    if (trial_load) begin
      for (int r = 0; r < ROWS; r++) begin
        slot_checks[r / 2][24 * (r % 2) +: 9] <= trial_a_check[r];
        slot_checks[r / 2][24 * (r % 2) + 12 +: 9] <= trial_b_check[r];
      end
    end
  end

  // TRIAL READ FIELDS
  // The bit of each candidate's check in a returning word is looked up a cycle ahead, from the checks
  // as they will be when the word arrives.
  logic [2:0] track_row;
  logic [3:0] track_a_field;
  logic [3:0] track_b_field;
  logic [3:0] resp_a_field;
  logic [3:0] resp_b_field;

  assign track_row = syn_track_tag[2][10:8];

  always_comb begin
    track_a_field = ta_check[track_row][3:0];
    track_b_field = tb_check[track_row][3:0];
    if (lane_step && (int'(tail) == int'(track_row[2:1]))) begin
      track_a_field = step_checks[24 * track_row[0] +: 4];
      track_b_field = step_checks[24 * track_row[0] + 12 +: 4];
    end
  end

  always_ff @(posedge clk) begin
    if (trial_load) begin
      resp_a_field <= trial_a_check[track_row][3:0];
      resp_b_field <= trial_b_check[track_row][3:0];
    end else begin
      resp_a_field <= track_a_field;
      resp_b_field <= track_b_field;
    end
  end

  assign resp_a_bit = syn_resp_word[resp_a_field];
  assign resp_b_bit = syn_resp_word[resp_b_field];

  // TRIAL STATE
  // A trial in flight is corrected in place rather than evaluated again. A read granted before a
  // commit can return the bit from before the commit's syndrome write, so the commit broadcast toggles
  // the fix bit of every granted slot whose check the commit toggled. Syndrome reads are held in the
  // two cycles after the broadcast, so every later grant reads after both writes of the commit.
  logic [ROWS-1:0] ta_hit;
  logic [ROWS-1:0] tb_hit;
  logic [ROWS-1:0] ta_value;
  logic [ROWS-1:0] tb_value;
  logic [ROWS-1:0] ta_data_next;
  logic [ROWS-1:0] tb_data_next;
  logic [ROWS-1:0] ta_fix_next;
  logic [ROWS-1:0] tb_fix_next;
  logic [ROWS-1:0] ta_toggle;
  logic [ROWS-1:0] tb_toggle;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      ta_hit[r] = ((commit_a_valid[r] && (commit_a_check[r] == ta_check[r]))
                   != (commit_b_valid[r] && (commit_b_check[r] == ta_check[r])));
      tb_hit[r] = ((commit_a_valid[r] && (commit_a_check[r] == tb_check[r]))
                   != (commit_b_valid[r] && (commit_b_check[r] == tb_check[r])));
    end
  end

  assign ta_value = ta_data ^ ta_fix;
  assign tb_value = tb_data ^ tb_fix;

  // Updates of a running trial. A load replaces them at the registers, so that it selects late.
  always_comb begin
    ta_data_next = ta_data;
    tb_data_next = tb_data;
    if (syn_resp_valid && trial_mode) begin
      if (syn_resp_tag[1]) begin
        ta_data_next[resp_row] = resp_a_bit;
      end
      if (syn_resp_tag[0]) begin
        tb_data_next[resp_row] = resp_b_bit;
      end
    end
  end

  assign ta_toggle = commit_valid ? (ta_granted & ta_active & ta_hit) : '0;
  assign tb_toggle = commit_valid ? (tb_granted & tb_active & tb_hit) : '0;
  assign ta_fix_next = ta_fix ^ ta_toggle;
  assign tb_fix_next = tb_fix ^ tb_toggle;

  logic trial_cover_a;
  logic trial_cover_b;

  assign trial_cover_a = syn_head_tag[1];
  assign trial_cover_b = syn_head_tag[0];

  always_ff @(posedge clk) begin
    if (reset || clear || trial_flush) begin
      trial_valid <= 1'b0;
      ta_todo <= '0;
      tb_todo <= '0;
    end else if (trial_load) begin
      trial_valid <= 1'b1;
      ta_todo <= trial_a_valid & ~trial_cancel;
      tb_todo <= trial_b_valid & ~trial_cancel & ~(trial_a_valid & trial_same);
    end else begin
      if (trial_retire) begin
        trial_valid <= 1'b0;
      end
      if (syn_load && trial_mode) begin
        if (trial_is_b) begin
          tb_todo[trial_row] <= 1'b0;
        end else begin
          ta_todo[trial_row] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (trial_load) begin
      ta_active <= trial_a_valid & ~trial_cancel;
      tb_active <= trial_b_valid & ~trial_cancel;
      t_same <= trial_same;
      ta_granted <= '0;
      tb_granted <= '0;
      ta_ok <= '0;
      tb_ok <= '0;
      ta_fix <= '0;
      tb_fix <= '0;
    end else begin
      ta_data <= ta_data_next;
      tb_data <= tb_data_next;
      ta_fix <= ta_fix_next;
      tb_fix <= tb_fix_next;
      if (syn_granted && trial_mode) begin
        if (trial_cover_a) begin
          ta_granted[syn_head_tag[10:8]] <= 1'b1;
        end
        if (trial_cover_b) begin
          tb_granted[syn_head_tag[10:8]] <= 1'b1;
        end
      end
      if (syn_resp_valid && trial_mode) begin
        if (syn_resp_tag[1]) begin
          ta_ok[resp_row] <= 1'b1;
        end
        if (syn_resp_tag[0]) begin
          tb_ok[resp_row] <= 1'b1;
        end
      end
    end
  end

  // TRIAL RESULT
  // The sum is taken from registers only: the unsatisfied flags of the toggled checks, registered from
  // the next state, and the count of toggled checks. Both settle two cycles after a load. A read
  // returns six cycles after the load at the earliest, so a result in those two cycles belongs to a
  // trial that toggles no check, and it is zero.
  logic [1:0]      loaded;
  logic [3:0]      active_low;
  logic [3:0]      active_high;
  logic [3:0]      toggled_low;
  logic [3:0]      toggled_high;
  logic [4:0]      toggled;
  logic [ROWS-1:0] ta_unsat;
  logic [ROWS-1:0] tb_unsat;
  logic [ROWS-1:0] ta_unsat_held;   // before the corrections of a commit
  logic [ROWS-1:0] tb_unsat_held;
  logic [4:0]      unsatisfied;

  // A correction only ever hits a toggled check, so it is applied after the mask.
  assign ta_unsat_held = ta_active & (ta_data_next ^ ta_fix);
  assign tb_unsat_held = tb_active & (tb_data_next ^ tb_fix);

  always_ff @(posedge clk) begin
    ta_unsat <= ta_unsat_held ^ ta_toggle;
    tb_unsat <= tb_unsat_held ^ tb_toggle;
  end

  always_comb begin
    active_low = '0;
    active_high = '0;
    for (int r = 0; r < ROWS / 2; r++) begin
      active_low = active_low + 4'(ta_active[r]) + 4'(tb_active[r]);
      active_high = active_high + 4'(ta_active[ROWS / 2 + r]) + 4'(tb_active[ROWS / 2 + r]);
    end
  end

  always_ff @(posedge clk) begin
    loaded <= {loaded[0], trial_load};
    toggled_low <= active_low;
    toggled_high <= active_high;
    toggled <= 5'(toggled_low) + 5'(toggled_high);
  end

  always_comb begin
    unsatisfied = '0;
    for (int r = 0; r < ROWS; r++) begin
      unsatisfied = unsatisfied + 5'(ta_unsat[r]) + 5'(tb_unsat[r]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset || clear || trial_flush) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= trial_valid && !trial_retire && !trial_load
                      && ((ta_ok | ~ta_active) == '1) && ((tb_ok | ~tb_active) == '1);
    end
  end

  always_ff @(posedge clk) begin
    if (loaded != 2'd0) begin
      result_delta <= '0;
    end else begin
      result_delta <= toggled - (unsatisfied << 1);
    end
  end

  assign slot_a_active = ta_active;
  assign slot_a_value = ta_value;
  assign slot_a_check = ta_check;
  assign slot_b_active = tb_active;
  assign slot_b_value = tb_value;
  assign slot_b_check = tb_check;
  assign slot_same = t_same;

  // IDLE
  assign idle = (slot_busy == '0) && !s1_valid && !s2_valid && !s3_valid && !s4_valid
                && !cand_valid && (syn_pick_valid == '0) && !syn_head_valid && !rel_head_valid
                && (syn_track_valid == '0) && (rel_track_valid == '0)
                && !syn_resp_valid && !rel_resp_valid;

  // CHECKS
  // The registers hold power-up values until the first reset, so the checks wait for it.
`ifndef SYNTHESIS
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  // The late threshold may only lag, and the location of a done slot was already there a cycle before.
  assert property (@(posedge clk) disable iff (reset || !checks_armed)
      (weak_valid && threshold_valid) |-> (threshold_key >= weak_key))
    else $error("ranker threshold fell within a sector");

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot_check
    assert property (@(posedge clk) disable iff (reset || !checks_armed) slot_done[i] |-> $stable(slot_loc[i]))
      else $error("slot %0d is done with a location that changed", i);
  end

  // A waiting pick reads its check when it enters the head, so its slot must keep that check: an
  // expansion slot stays busy, and no trial is loaded over waiting picks.
  for (genvar i = 0; i < PICKS; i++) begin : g_pick_check
    for (genvar k = 0; k < 2; k++) begin : g_entry
      assert property (@(posedge clk) disable iff (reset || !checks_armed)
          (syn_pick_valid[k] && !syn_pick_trial[k] && syn_pick_hot[k][i]) |-> slot_busy[i / 4])
        else $error("pick %0d waits on slot %0d, which is free", k, i / 4);
    end
  end

  assert property (@(posedge clk) disable iff (reset || !checks_armed) trial_load |-> (syn_pick_valid == '0))
    else $error("trial loaded over waiting picks");
`endif

endmodule
