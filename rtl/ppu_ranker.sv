// Ranker that keeps the best candidates of a sector sorted, without duplicates.
module ppu_ranker import ppu_pkg::*; (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   clear,

  // CANDIDATES FROM THE LANES
  input  logic [LANES-1:0]       cand_valid,
  input  logic [LANES-1:0][69:0] cand_data,    // {key[21:0], checks[47:0]}
  output logic [LANES-1:0]       cand_take,
  output logic                   busy,
  output logic                   threshold_valid,
  output logic [21:0]            threshold_key,

  // RANKED LIST
  output logic [5:0]             count,
  output logic [8:0]             pairs,        // count * (count - 1) / 2
  input  logic [4:0]             read_rank,
  output logic [69:0]            read_data
);

  localparam int N = CANDIDATES;
  localparam int LW = (LANES > 1) ? $clog2(LANES) : 1;

  // LANE ARBITRATION
  logic [LW-1:0] last_lane;
  logic [LW-1:0] pick;
  logic          pick_valid;

  // Round robin: the first requester after the lane served last.
  always_comb begin
    pick = last_lane;
    pick_valid = 1'b0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (cand_valid[lane] && (lane > int'(last_lane))) begin
        pick = LW'(lane);
        pick_valid = 1'b1;
      end
    end
    if (!pick_valid) begin
      for (int lane = LANES - 1; lane >= 0; lane--) begin
        if (cand_valid[lane]) begin
          pick = LW'(lane);
          pick_valid = 1'b1;
        end
      end
    end
  end

  always_comb begin
    cand_take = '0;
    if (pick_valid) begin
      cand_take[pick] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_lane <= '0;
    end else if (pick_valid) begin
      last_lane <= pick;
    end
  end

  // COMPARE STAGE
  // A candidate is compared with the list in one cycle and inserted in the next. The insert stage
  // corrects the comparison for the candidate inserted in between.
  logic [N-1:0]       rank_valid;
  logic [N-1:0][21:0] rank_key;
  logic [N-1:0][47:0] rank_checks;
  logic               compare_valid;
  logic [69:0]        compare_data;
  logic [21:0]        compare_key;
  logic               insert_valid;
  logic [69:0]        insert_data;
  logic [21:0]        insert_key;
  logic [N-1:0]       insert_better;     // better than the entry, in the list of the compare cycle
  logic [N/4-1:0]     insert_same;       // same location as one of four entries of that list
  logic               insert_above_last;  // better than the candidate inserted in between
  logic               insert_same_last;
  logic [N-1:0]       last_moved;        // entries moved by the last insertion
  logic               last_inserted;

  assign compare_key = compare_data[69:48];
  assign insert_key = insert_data[69:48];

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      compare_valid <= 1'b0;
      insert_valid <= 1'b0;
    end else begin
      compare_valid <= pick_valid;
      insert_valid <= compare_valid;
    end
  end

  // The key holds the inverted location in its low 16 bits, so equal locations mean the same variable.
  always_ff @(posedge clk) begin
    if (pick_valid) begin
      compare_data <= cand_data[pick];
    end
    insert_data <= compare_data;
    insert_above_last <= compare_key > insert_key;
    insert_same_last <= compare_key[15:0] == insert_key[15:0];
    for (int i = 0; i < N; i++) begin
      insert_better[i] <= !rank_valid[i] || (compare_key > rank_key[i]);
    end
    for (int g = 0; g < N / 4; g++) begin
      insert_same[g] <= 1'b0;
      for (int k = 0; k < 4; k++) begin
        if (rank_valid[4*g+k] && (compare_key[15:0] == rank_key[4*g+k][15:0])) begin
          insert_same[g] <= 1'b1;
        end
      end
    end
  end

  assign busy = compare_valid || insert_valid;

  // INSERT STAGE
  logic [N-1:0] better;
  logic         duplicate;
  logic         insert;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      if (!last_moved[i]) begin
        better[i] = insert_better[i];
      end else if (i > 0 && last_moved[i-1]) begin
        better[i] = insert_better[i-1];
      end else begin
        better[i] = insert_above_last;
      end
    end
    duplicate = (|insert_same) || (last_inserted && insert_same_last);
    insert = insert_valid && !duplicate && better[N-1];
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      last_moved <= '0;
      last_inserted <= 1'b0;
    end else begin
      last_moved <= insert ? better : '0;
      last_inserted <= insert;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      rank_valid <= '0;
    end else if (insert) begin
      for (int i = 0; i < N; i++) begin
        if (better[i]) begin
          if (i == 0) begin
            rank_valid[i] <= 1'b1;
          end else if (!better[i-1]) begin
            rank_valid[i] <= 1'b1;
          end else begin
            rank_valid[i] <= rank_valid[i-1];
          end
        end
      end
    end
  end

  // The keys stay sorted and shift on insertion.
  always_ff @(posedge clk) begin
    if (insert) begin
      for (int i = 0; i < N; i++) begin
        if (better[i]) begin
          if (i == 0) begin
            rank_key[i] <= insert_key;
          end else if (!better[i-1]) begin
            rank_key[i] <= insert_key;
          end else begin
            rank_key[i] <= rank_key[i-1];
          end
        end
      end
    end
  end

  // CHECK ADDRESSES
  // The check addresses follow their keys in rank order one cycle later, so that a read is one
  // selection by rank and the insert drives only the keys. The trials start two cycles after busy
  // falls and read no earlier, so no read sees the lag.
  logic               shift_valid;
  logic [N-1:0]       shift_better;
  logic [47:0]        shift_checks;

  always_ff @(posedge clk) begin
    if (reset) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= insert;
    end
  end

  always_ff @(posedge clk) begin
    if (insert) begin
      shift_better <= better;
      shift_checks <= insert_data[47:0];
    end
  end

  always_ff @(posedge clk) begin
    if (shift_valid) begin
      for (int i = 0; i < N; i++) begin
        if (shift_better[i]) begin
          if (i == 0) begin
            rank_checks[i] <= shift_checks;
          end else if (!shift_better[i-1]) begin
            rank_checks[i] <= shift_checks;
          end else begin
            rank_checks[i] <= rank_checks[i-1];
          end
        end
      end
    end
  end

  // COUNT
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      count <= '0;
      pairs <= '0;
    end else if (insert && !rank_valid[N-1]) begin
      count <= count + 6'd1;
      pairs <= pairs + 9'(count);
    end
  end

  assign threshold_valid = rank_valid[N-1];
  assign threshold_key = rank_key[N-1];

  // READ PORTS
  always_ff @(posedge clk) begin
    read_data <= {rank_key[read_rank], rank_checks[read_rank]};
  end

endmodule
