// Post-processor block with its macros, register slave, memory test and test access port.
module ppu_top import ppu_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_clk,
  input  logic        axi_aresetn,
  input  logic        tap_tck,
  input  logic        tap_trst_n,

  input  logic        sin_valid,
  input  logic        sin_sos,
  input  logic [59:0] sin_data,

  output logic        sout_valid,
  output logic        sout_sos,
  output logic [63:0] sout_data,
  output logic        sout_fixed,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        scan_mbist_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [23:0] scan_out
);

  // MACRO INDEX
  localparam int SYN_BASE = REL_BANKS;
  localparam int COL_INDEX = REL_BANKS + SYN_BANKS;
  localparam int ROW_INDEX = COL_INDEX + 1;
  localparam int LOG_INDEX = COL_INDEX + 2;

  // TEST CONTROL
  logic       mbist_start_tck;
  logic [4:0] mbist_select;
  logic [1:0] scan_cfg;
  logic       gate_test;
  logic       reset_held_released;

  assign gate_test = scan_en | (scan_mode & scan_cfg[0]);

  // Shift keeps both resets released whatever SCAN_CFG holds, so a chain load is never cleared.
  assign reset_held_released = scan_en | scan_cfg[1];

  // The chains are stitched in the layout, so scan_in has no load here and scan_out is tied low.
  assign scan_out = '0;

  // RESETS
  logic core_reset;
  logic core_reset_retimed;
  logic core_reset_early;
  logic axi_reset;

  ppu_reset_sync u_core_reset_sync (
    .clk           (clk),
    .reset_n_in    (rst_n),
    .scan_mode     (scan_mode),
    .hold_released (reset_held_released),
    .reset         (core_reset),
    .reset_retimed (core_reset_retimed),
    .reset_early   (core_reset_early)
  );

  ppu_reset_sync u_axi_reset_sync (
    .clk           (axi_clk),
    .reset_n_in    (axi_aresetn),
    .scan_mode     (scan_mode),
    .hold_released (reset_held_released),
    .reset         (axi_reset),
    .reset_retimed (),
    .reset_early   ()
  );

  // CORE SIGNALS
  logic [REL_BANKS-1:0]       rel_en;
  logic [REL_BANKS-1:0]       rel_we;
  logic [REL_BANKS-1:0][7:0]  rel_addr;
  logic [REL_BANKS-1:0][63:0] rel_wdata;
  logic [REL_BANKS-1:0][63:0] rel_rdata;

  logic [SYN_BANKS-1:0]       syn_rd_en;
  logic [SYN_BANKS-1:0][4:0]  syn_rd_addr;
  logic [SYN_BANKS-1:0][15:0] syn_rd_data;
  logic [SYN_BANKS-1:0]       syn_wr_en;
  logic [SYN_BANKS-1:0][4:0]  syn_wr_addr;
  logic [SYN_BANKS-1:0][15:0] syn_wr_data;
  logic [SYN_BANKS-1:0][15:0] syn_wr_mask;

  logic        col_en;
  logic        col_we;
  logic [6:0]  col_addr;
  logic [63:0] col_wdata;
  logic [63:0] col_rdata;
  logic        row_en;
  logic        row_we;
  logic [7:0]  row_addr;
  logic [31:0] row_wdata;
  logic [31:0] row_rdata;
  logic        log_en;
  logic        log_we;
  logic [7:0]  log_addr;
  logic [31:0] log_wdata;
  logic [31:0] log_rdata;

  logic        table_req;
  logic        table_write;
  logic        table_row;
  logic [7:0]  table_addr;
  logic [63:0] table_wdata;
  logic        table_ack;
  logic        table_err;
  logic [63:0] table_rdata;

  logic        stat_valid;
  logic        stat_fixed;
  logic [12:0] stat_unsat;
  logic [11:0] stat_trials;
  logic [15:0] stat_trial_start;
  logic [15:0] stat_trial_end;
  logic [1:0]  stat_drop;

  logic        core_idle;
  logic        core_busy;
  logic        mbist_active;
  logic        ctrl_bypass;

  // MEMORY TEST SIGNALS
  logic [MACROS-1:0]      macro_start;
  logic [MACROS-1:0]      macro_done;
  logic [MACROS-1:0]      macro_fail;
  logic [MACROS-1:0][7:0] macro_err_addr;
  logic [MACROS-1:0][2:0] macro_err_element;
  logic [MACROS-1:0][5:0] macro_err_bit;
  logic                   mbist_done;
  logic                   mbist_pass;
  logic                   mbist_done_tck;
  logic                   mbist_done_held;
  logic                   mbist_done_shown;

  // CORE
  ppu_core u_core (
    .clk              (clk),
    .reset            (core_reset),
    .reset_retimed    (core_reset_retimed),
    .reset_early      (core_reset_early),
    .sin_valid        (sin_valid),
    .sin_sos          (sin_sos),
    .sin_data         (sin_data),
    .sout_valid       (sout_valid),
    .sout_sos         (sout_sos),
    .sout_data        (sout_data),
    .sout_fixed       (sout_fixed),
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
    .syn_wr_mask      (syn_wr_mask),
    .col_en           (col_en),
    .col_we           (col_we),
    .col_addr         (col_addr),
    .col_wdata        (col_wdata),
    .col_rdata        (col_rdata),
    .row_en           (row_en),
    .row_we           (row_we),
    .row_addr         (row_addr),
    .row_wdata        (row_wdata),
    .row_rdata        (row_rdata),
    .log_en           (log_en),
    .log_we           (log_we),
    .log_addr         (log_addr),
    .log_wdata        (log_wdata),
    .log_rdata        (log_rdata),
    .table_req        (table_req),
    .table_write      (table_write),
    .table_row        (table_row),
    .table_addr       (table_addr),
    .table_wdata      (table_wdata),
    .table_ack        (table_ack),
    .table_err        (table_err),
    .table_rdata      (table_rdata),
    .stat_valid       (stat_valid),
    .stat_fixed       (stat_fixed),
    .stat_unsat       (stat_unsat),
    .stat_trials      (stat_trials),
    .stat_trial_start (stat_trial_start),
    .stat_trial_end   (stat_trial_end),
    .stat_drop        (stat_drop),
    .core_idle        (core_idle),
    .mbist_active     (mbist_active),
    .ctrl_bypass      (ctrl_bypass),
    .gate_test        (gate_test),
    .busy             (core_busy)
  );

  // RELIABILITY BANKS
  // The wrappers' bist_busy outputs have no load at this level.
  /* verilator lint_off PINCONNECTEMPTY */
  for (genvar b = 0; b < REL_BANKS; b++) begin : g_rel
    ppu_mem_rel u_mem_rel (
      .clk              (clk),
      .reset            (core_reset),
      .gate_test        (gate_test),
      .en               (rel_en[b]),
      .we               (rel_we[b]),
      .addr             (rel_addr[b]),
      .wdata            (rel_wdata[b]),
      .rdata            (rel_rdata[b]),
      .bist_enable      (scan_mbist_en),
      .bist_start       (macro_start[b]),
      .bist_busy        (),
      .bist_done        (macro_done[b]),
      .bist_fail        (macro_fail[b]),
      .bist_err_addr    (macro_err_addr[b]),
      .bist_err_element (macro_err_element[b]),
      .bist_err_bit     (macro_err_bit[b])
    );
  end

  // SYNDROME BANKS
  for (genvar r = 0; r < SYN_BANKS; r++) begin : g_syn
    ppu_mem_syn u_mem_syn (
      .clk              (clk),
      .reset            (core_reset),
      .reset_early      (core_reset_early),
      .gate_test        (gate_test),
      .rd_en            (syn_rd_en[r]),
      .rd_addr          (syn_rd_addr[r]),
      .rd_data          (syn_rd_data[r]),
      .wr_en            (syn_wr_en[r]),
      .wr_addr          (syn_wr_addr[r]),
      .wr_data          (syn_wr_data[r]),
      .wr_mask          (syn_wr_mask[r]),
      .bist_enable      (scan_mbist_en),
      .bist_start       (macro_start[SYN_BASE+r]),
      .bist_busy        (),
      .bist_done        (macro_done[SYN_BASE+r]),
      .bist_fail        (macro_fail[SYN_BASE+r]),
      .bist_err_addr    (macro_err_addr[SYN_BASE+r]),
      .bist_err_element (macro_err_element[SYN_BASE+r]),
      .bist_err_bit     (macro_err_bit[SYN_BASE+r])
    );
  end

  // TABLES AND FLIP LOG
  ppu_mem_col u_mem_col (
    .clk              (clk),
    .reset            (core_reset),
    .gate_test        (gate_test),
    .en               (col_en),
    .we               (col_we),
    .addr             (col_addr),
    .wdata            (col_wdata),
    .rdata            (col_rdata),
    .bist_enable      (scan_mbist_en),
    .bist_start       (macro_start[COL_INDEX]),
    .bist_busy        (),
    .bist_done        (macro_done[COL_INDEX]),
    .bist_fail        (macro_fail[COL_INDEX]),
    .bist_err_addr    (macro_err_addr[COL_INDEX]),
    .bist_err_element (macro_err_element[COL_INDEX]),
    .bist_err_bit     (macro_err_bit[COL_INDEX])
  );

  ppu_mem_row u_mem_row (
    .clk              (clk),
    .reset            (core_reset),
    .gate_test        (gate_test),
    .en               (row_en),
    .we               (row_we),
    .addr             (row_addr),
    .wdata            (row_wdata),
    .rdata            (row_rdata),
    .bist_enable      (scan_mbist_en),
    .bist_start       (macro_start[ROW_INDEX]),
    .bist_busy        (),
    .bist_done        (macro_done[ROW_INDEX]),
    .bist_fail        (macro_fail[ROW_INDEX]),
    .bist_err_addr    (macro_err_addr[ROW_INDEX]),
    .bist_err_element (macro_err_element[ROW_INDEX]),
    .bist_err_bit     (macro_err_bit[ROW_INDEX])
  );

  ppu_mem_row u_mem_log (
    .clk              (clk),
    .reset            (core_reset),
    .gate_test        (gate_test),
    .en               (log_en),
    .we               (log_we),
    .addr             (log_addr),
    .wdata            (log_wdata),
    .rdata            (log_rdata),
    .bist_enable      (scan_mbist_en),
    .bist_start       (macro_start[LOG_INDEX]),
    .bist_busy        (),
    .bist_done        (macro_done[LOG_INDEX]),
    .bist_fail        (macro_fail[LOG_INDEX]),
    .bist_err_addr    (macro_err_addr[LOG_INDEX]),
    .bist_err_element (macro_err_element[LOG_INDEX]),
    .bist_err_bit     (macro_err_bit[LOG_INDEX])
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // MEMORY TEST START
  // The enable gates the start ahead of the synchronizer, so that a start
  // level still in the synchronizer cannot look like a new edge when the
  // enable rises.
  logic mbist_start_gated;
  logic mbist_start_enabled;

  assign mbist_start_gated = mbist_start_tck & scan_mbist_en;

  ppu_sync u_mbist_start_sync (
    .clk      (clk),
    .reset    (core_reset),
    .async_in (mbist_start_gated),
    .sync_out (mbist_start_enabled)
  );

  ppu_mbist_seq u_mbist_seq (
    .clk          (clk),
    .reset        (core_reset),
    .start        (mbist_start_enabled),
    .core_idle    (core_idle),
    .mbist_active (mbist_active),
    .macro_start  (macro_start),
    .macro_done   (macro_done),
    .macro_fail   (macro_fail),
    .done_shown   (mbist_done_shown),
    .done         (mbist_done),
    .pass         (mbist_pass)
  );

  // MEMORY TEST STATUS
  // Pass, the fail flags and the error latches are read in the tck domain without a synchronizer
  // while the synchronized done is high on two tck edges in a row. They hold still from done until a
  // new test is launched. The sequencer launches one only once the synchronizer output, brought back
  // into clk, reads low after done fell, so a done that the synchronizer holds for one edge alone
  // never reaches MBIST_STATUS.
  logic        tck_reset;
  logic        selected_fail;
  logic [7:0]  selected_err_addr;
  logic [2:0]  selected_err_element;
  logic [5:0]  selected_err_bit;
  logic [42:0] mbist_status;

  assign tck_reset = ~tap_trst_n;

  ppu_sync u_mbist_done_sync (
    .clk      (tap_tck),
    .reset    (tck_reset),
    .async_in (mbist_done),
    .sync_out (mbist_done_tck)
  );

  // No reset, so that the core's reset never joins this crossing ahead of the first stage.
  ppu_sync u_mbist_shown_sync (
    .clk      (clk),
    .reset    (1'b0),
    .async_in (mbist_done_tck),
    .sync_out (mbist_done_shown)
  );

  always_ff @(posedge tap_tck) begin
    mbist_done_held <= mbist_done_tck;
  end

  always_comb begin
    selected_fail = 1'b0;
    selected_err_addr = '0;
    selected_err_element = '0;
    selected_err_bit = '0;
    for (int m = 0; m < MACROS; m++) begin
      if (mbist_select == 5'(m)) begin
        selected_fail = macro_fail[m];
        selected_err_addr = macro_err_addr[m];
        selected_err_element = macro_err_element[m];
        selected_err_bit = macro_err_bit[m];
      end
    end
  end

  always_comb begin
    mbist_status = '0;
    if (mbist_done_tck && mbist_done_held) begin
      mbist_status[0] = 1'b1;
      mbist_status[1] = mbist_pass;
      mbist_status[24:2] = macro_fail;
      mbist_status[25] = selected_fail;
      if (selected_fail) begin
        mbist_status[33:26] = selected_err_addr;
        mbist_status[36:34] = selected_err_element;
        mbist_status[42:37] = selected_err_bit;
      end
    end
  end

  // REGISTER SLAVE
  ppu_axi_regs u_axi_regs (
    .axi_clk          (axi_clk),
    .reset            (axi_reset),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .core_reset       (core_reset),
    .core_busy        (core_busy),
    .mbist_active     (mbist_active),
    .table_req        (table_req),
    .table_write      (table_write),
    .table_row        (table_row),
    .table_addr       (table_addr),
    .table_wdata      (table_wdata),
    .table_ack        (table_ack),
    .table_err        (table_err),
    .table_rdata      (table_rdata),
    .stat_valid       (stat_valid),
    .stat_fixed       (stat_fixed),
    .stat_unsat       (stat_unsat),
    .stat_trials      (stat_trials),
    .stat_trial_start (stat_trial_start),
    .stat_trial_end   (stat_trial_end),
    .stat_drop        (stat_drop),
    .ctrl_bypass      (ctrl_bypass)
  );

  // TEST ACCESS PORT
  ppu_tap u_tap (
    .tck          (tap_tck),
    .trst_n       (tap_trst_n),
    .tms          (tap_tms),
    .tdi          (tap_tdi),
    .tdo          (tap_tdo),
    .mbist_start  (mbist_start_tck),
    .mbist_select (mbist_select),
    .scan_cfg     (scan_cfg),
    .mbist_status (mbist_status)
  );

endmodule
