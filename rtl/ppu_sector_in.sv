// West link register, beat counting and the per-bank write buffers of the reliability banks.
module ppu_sector_in import ppu_pkg::*; (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         reset_early,   // for the assertions only

  input  logic                         sin_valid,
  input  logic                         sin_sos,
  input  logic [59:0]                  sin_data,

  output logic                         sos_seen,      // the link register holds a sin_sos with sin_valid
  input  logic                         accept,        // that sin_sos starts a sector
  input  logic                         load_open,     // the sector in flight still takes beats, closed by last_beat
  output logic                         last_beat,     // the 3,072nd beat is taken in this cycle

  output logic                         beat_valid,
  output logic [11:0]                  beat_hard,

  input  logic [REL_BANKS-1:0]         out_claim,     // banks that the output reads at the next edge
  output logic [REL_BANKS-1:0]         write_go,
  output logic [REL_BANKS-1:0][7:0]    write_addr,
  output logic [REL_BANKS-1:0][59:0]   write_data
);

  // LINK REGISTER
  logic        link_valid;
  logic        link_sos;
  logic [59:0] link_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      link_valid <= 1'b0;
      link_sos <= 1'b0;
    end else begin
      link_valid <= sin_valid;
      link_sos <= sin_sos;
    end
  end

  always_ff @(posedge clk) begin
    link_data <= sin_data;
  end

  assign sos_seen = link_valid & link_sos;

  // BEAT POSITION
  // The last-beat compare and the bank decode are kept in registers beside the counters, so that the
  // late accept only steers a few gates.
  localparam int BEAT_BITS = $clog2(SECTOR_BEATS + 1);

  logic [BEAT_BITS-1:0] beat_count;
  logic                 beat_final;     // beat_count is at the last beat of a sector
  logic [3:0]           bank_next;
  logic [REL_BANKS-1:0] bank_hot;       // bank_next, one-hot
  logic [7:0]           addr_next;
  logic                 take;
  logic [REL_BANKS-1:0] bank_select;
  logic                 bank_wrap;
  logic [3:0]           bank;
  logic [7:0]           addr;

  assign take = link_valid & (accept | (load_open & ~link_sos));
  assign bank = accept ? 4'd0 : bank_next;
  assign addr = accept ? 8'd0 : addr_next;
  assign bank_select = accept ? REL_BANKS'(1) : bank_hot;
  assign bank_wrap = ~accept & bank_hot[REL_BANKS-1];

  // An accept needs link_sos, so a beat that closes the load is never an accept.
  assign last_beat = link_valid & ~link_sos & load_open & beat_final;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_count <= '0;
      beat_final <= 1'b0;
      bank_next <= '0;
      bank_hot <= REL_BANKS'(1);
      addr_next <= '0;
    end else if (take) begin
      beat_count <= accept ? BEAT_BITS'(1) : beat_count + BEAT_BITS'(1);
      beat_final <= ~accept & (beat_count == BEAT_BITS'(SECTOR_BEATS - 2));
      if (bank_wrap) begin
        bank_next <= '0;
        bank_hot <= REL_BANKS'(1);
        addr_next <= addr + 8'd1;
      end else begin
        bank_next <= bank + 4'd1;
        bank_hot <= {bank_select[REL_BANKS-2:0], 1'b0};
        addr_next <= addr;
      end
    end
  end

  // SYNDROME FEED
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 12; i++) begin
      beat_hard[i] <= link_data[5*i+4];
    end
  end

  // WRITE BUFFERS
  // A buffered word waits while the output claims its bank. The output leaves every bank free at
  // least once in three cycles and a bank takes a new beat only every 12 beats, so one word is enough.
  logic [REL_BANKS-1:0] buffer_valid;
  logic [REL_BANKS-1:0] hit;
  logic [REL_BANKS-1:0] buffer_next;

  always_comb begin
    for (int b = 0; b < REL_BANKS; b++) begin
      hit[b] = take & bank_select[b];
      buffer_next[b] = hit[b] | (buffer_valid[b] & ~write_go[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_valid <= '0;
      write_go <= '0;
    end else begin
      buffer_valid <= buffer_next;
      write_go <= buffer_next & ~out_claim;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < REL_BANKS; b++) begin
      if (hit[b]) begin
        write_addr[b] <= addr;
        write_data[b] <= link_data;
      end
    end
  end

  // CHECKS
  for (genvar b = 0; b < REL_BANKS; b++) begin : g_check
    assert property (@(posedge clk) disable iff (reset_early) !(hit[b] & buffer_valid[b] & ~write_go[b]))
      else $error("write buffer of bank %0d overrun", b);
  end

endmodule
