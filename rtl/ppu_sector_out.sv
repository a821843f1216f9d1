// East link: reads the hard decisions from the reliability banks and sends 576 beats of 64 bits.
module ppu_sector_out import ppu_pkg::*; (
  input  logic                         clk,
  input  logic                         reset,

  input  logic                         start,         // the first beat leaves six edges later
  input  logic                         fixed,         // taken with start
  output logic                         active,        // from start through the last beat

  output logic [REL_BANKS-1:0]         out_claim,     // banks read at the next edge
  output logic [REL_BANKS-1:0]         read_en,
  output logic [REL_BANKS-1:0][7:0]    read_addr,
  input  logic [REL_BANKS-1:0][63:0]   rel_rdata,

  output logic                         sout_valid,
  output logic                         sout_sos,
  output logic [63:0]                  sout_data,
  output logic                         sout_fixed
);

  // BEAT ADDRESS
  // Three beats take 16 words. Beat 3m+p starts at word 16m+5p, bit 4p, and spans six words, which
  // are six consecutive banks from bank_first on, some of them one address further on.
  logic                 issue_valid;
  logic [9:0]           issue_beat;
  logic [1:0]           issue_phase;
  logic [3:0]           issue_bank;
  logic [7:0]           issue_addr;
  logic [REL_BANKS-1:0] issue_mask;
  logic [REL_BANKS-1:0] issue_wrap;
  logic                 issue_last;
  logic [3:0]           step;
  logic [4:0]           bank_sum;
  logic [3:0]           bank_after;
  logic [7:0]           addr_after;
  logic [1:0]           phase_after;
  logic [REL_BANKS-1:0] mask_after;
  logic [REL_BANKS-1:0] wrap_after;
  logic                 fixed_held;
  logic                 out_last;

  assign issue_last = issue_beat == 10'(OUT_BEATS - 1);

  always_comb begin
    step = (issue_phase == 2'd2) ? 4'd6 : 4'd5;
    bank_sum = 5'(issue_bank) + 5'(step);
    phase_after = (issue_phase == 2'd2) ? 2'd0 : issue_phase + 2'd1;
    if (bank_sum >= 5'(REL_BANKS)) begin
      bank_after = 4'(bank_sum - 5'(REL_BANKS));
      addr_after = issue_addr + 8'd1;
    end else begin
      bank_after = bank_sum[3:0];
      addr_after = issue_addr;
    end
    if (start) begin
      bank_after = '0;
      addr_after = '0;
      phase_after = '0;
    end
    for (int b = 0; b < REL_BANKS; b++) begin
      wrap_after[b] = 4'(b) < bank_after;
      if (wrap_after[b]) begin
        mask_after[b] = 5'(b) + 5'(REL_BANKS) - 5'(bank_after) < 5'd6;
      end else begin
        mask_after[b] = 5'(b) - 5'(bank_after) < 5'd6;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
      issue_beat <= '0;
      active <= 1'b0;
    end else begin
      if (start) begin
        issue_valid <= 1'b1;
        issue_beat <= '0;
      end else if (issue_valid) begin
        issue_valid <= ~issue_last;
        issue_beat <= issue_beat + 10'd1;
      end
      if (start) begin
        active <= 1'b1;
      end else if (sout_valid && out_last) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start || issue_valid) begin
      issue_bank <= bank_after;
      issue_addr <= addr_after;
      issue_phase <= phase_after;
      issue_mask <= mask_after;
      issue_wrap <= wrap_after;
    end
    if (start) begin
      fixed_held <= fixed;
    end
  end

  assign out_claim = issue_mask & {REL_BANKS{issue_valid}};

  // READ
  logic       read_valid;
  logic [3:0] read_bank;
  logic [1:0] read_phase;
  logic       read_first;
  logic       read_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_en <= '0;
      read_addr <= '0;
      read_valid <= 1'b0;
    end else begin
      read_en <= out_claim;
      read_valid <= issue_valid;
      for (int b = 0; b < REL_BANKS; b++) begin
        if (!out_claim[b]) begin
          read_addr[b] <= '0;
        end else if (issue_wrap[b]) begin
          read_addr[b] <= issue_addr + 8'd1;
        end else begin
          read_addr[b] <= issue_addr;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= issue_bank;
    read_phase <= issue_phase;
    read_first <= issue_beat == 10'd0;
    read_last <= issue_last;
  end

  // CAPTURE
  logic                      access_valid;
  logic [3:0]                access_bank;
  logic [1:0]                access_phase;
  logic                      access_first;
  logic                      access_last;
  logic                      hard_valid;
  logic [3:0]                hard_bank;
  logic [1:0]                hard_phase;
  logic                      hard_first;
  logic                      hard_last;
  logic [REL_BANKS-1:0][11:0] hard;

  always_ff @(posedge clk) begin
    if (reset) begin
      access_valid <= 1'b0;
      hard_valid <= 1'b0;
    end else begin
      access_valid <= read_valid;
      hard_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_bank <= read_bank;
    access_phase <= read_phase;
    access_first <= read_first;
    access_last <= read_last;
    hard_bank <= access_bank;
    hard_phase <= access_phase;
    hard_first <= access_first;
    hard_last <= access_last;
    if (access_valid) begin
      for (int b = 0; b < REL_BANKS; b++) begin
        for (int i = 0; i < 12; i++) begin
          hard[b][i] <= rel_rdata[b][5*i+4];
        end
      end
    end
  end

  // ALIGN
  logic                 order_valid;
  logic [1:0]           order_phase;
  logic                 order_first;
  logic                 order_last;
  logic [5:0][11:0]     ordered;
  logic [71:0]          order_bits;

  always_comb begin
    for (int t = 0; t < 6; t++) begin
      logic [4:0] index;
      index = 5'(hard_bank) + 5'(t);
      if (index >= 5'(REL_BANKS)) begin
        index = index - 5'(REL_BANKS);
      end
      ordered[t] = '0;
      for (int b = 0; b < REL_BANKS; b++) begin
        if (index == 5'(b)) begin
          ordered[t] = hard[b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      order_valid <= 1'b0;
    end else begin
      order_valid <= hard_valid;
    end
  end

  always_ff @(posedge clk) begin
    order_phase <= hard_phase;
    order_first <= hard_first;
    order_last <= hard_last;
    order_bits <= ordered;
  end

  // SEND
  always_ff @(posedge clk) begin
    if (reset) begin
      sout_valid <= 1'b0;
      sout_sos <= 1'b0;
      sout_data <= '0;
      sout_fixed <= 1'b0;
      out_last <= 1'b0;
    end else begin
      sout_valid <= order_valid;
      sout_sos <= order_valid & order_first;
      sout_fixed <= order_valid & fixed_held;
      out_last <= order_valid & order_last;
      if (!order_valid) begin
        sout_data <= '0;
      end else if (order_phase == 2'd0) begin
        sout_data <= order_bits[63:0];
      end else if (order_phase == 2'd1) begin
        sout_data <= order_bits[67:4];
      end else begin
        sout_data <= order_bits[71:8];
      end
    end
  end

endmodule
