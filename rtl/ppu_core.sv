// Sector datapath of the post-processor between the west and east links.
module ppu_core import ppu_pkg::*; (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         reset_retimed, // reset without the scan bypass, for the event reset delay
  input  logic                         reset_early,   // reset as the assertions see it, from the port's fall

  input  logic                         sin_valid,
  input  logic                         sin_sos,
  input  logic [59:0]                  sin_data,

  output logic                         sout_valid,
  output logic                         sout_sos,
  output logic [63:0]                  sout_data,
  output logic                         sout_fixed,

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
  output logic [SYN_BANKS-1:0][15:0]   syn_wr_mask,

  output logic                         col_en,
  output logic                         col_we,
  output logic [6:0]                   col_addr,
  output logic [63:0]                  col_wdata,
  input  logic [63:0]                  col_rdata,
  output logic                         row_en,
  output logic                         row_we,
  output logic [7:0]                   row_addr,
  output logic [31:0]                  row_wdata,
  input  logic [31:0]                  row_rdata,
  output logic                         log_en,
  output logic                         log_we,
  output logic [7:0]                   log_addr,
  output logic [31:0]                  log_wdata,
  input  logic [31:0]                  log_rdata,

  input  logic                         table_req,
  input  logic                         table_write,
  input  logic                         table_row,
  input  logic [7:0]                   table_addr,
  input  logic [63:0]                  table_wdata,
  output logic                         table_ack,
  output logic                         table_err,
  output logic [63:0]                  table_rdata,

  output logic                         stat_valid,
  output logic                         stat_fixed,
  output logic [12:0]                  stat_unsat,
  output logic [11:0]                  stat_trials,
  output logic [15:0]                  stat_trial_start,
  output logic [15:0]                  stat_trial_end,
  output logic [1:0]                   stat_drop,

  output logic                         core_idle,
  input  logic                         mbist_active,
  input  logic                         ctrl_bypass,
  input  logic                         gate_test,
  output logic                         busy
);

  // WEST
  logic                       sos_seen;
  logic                       accept;
  logic                       load_open;
  logic                       last_beat;
  logic                       beat_valid;
  logic [11:0]                beat_hard;
  logic [REL_BANKS-1:0]       out_claim;
  logic [REL_BANKS-1:0]       in_go;
  logic [REL_BANKS-1:0][7:0]  in_addr;
  logic [REL_BANKS-1:0][59:0] in_data;

  ppu_sector_in u_sector_in (
    .clk        (clk),
    .reset      (reset),
    .reset_early     (reset_early),
    .sin_valid  (sin_valid),
    .sin_sos    (sin_sos),
    .sin_data   (sin_data),
    .sos_seen   (sos_seen),
    .accept     (accept),
    .load_open  (load_open),
    .last_beat  (last_beat),
    .beat_valid (beat_valid),
    .beat_hard  (beat_hard),
    .out_claim  (out_claim),
    .write_go   (in_go),
    .write_addr (in_addr),
    .write_data (in_data)
  );

  // SYNDROME
  logic                       build_col_en;
  logic [6:0]                 build_col_addr;
  logic [SYN_BANKS-1:0]       build_rd_en;
  logic [SYN_BANKS-1:0][4:0]  build_rd_addr;
  logic [SYN_BANKS-1:0]       build_wr_en;
  logic [SYN_BANKS-1:0][4:0]  build_wr_addr;
  logic [SYN_BANKS-1:0][15:0] build_wr_data;
  logic [SYN_BANKS-1:0][15:0] build_wr_mask;
  logic [SYN_BANKS-1:0][31:0] written;
  logic                       build_idle;

  // GATE RESETS
  // Each unit gate takes the reset through a register of its own, since the reset net arrives too
  // late for a gate near the clock root. The gates open and close one cycle after the reset, which the
  // minimum reset length allows for.
  logic work_gate_reset;
  logic build_gate_reset;
  logic scan_gate_reset;

  always_ff @(posedge clk) begin
    work_gate_reset <= reset;
    build_gate_reset <= reset;
    scan_gate_reset <= reset;
  end

  // WORK CLOCK
  // The processing unit is idle while the memory test runs, so its clock is stopped then, to keep the
  // test below the trial phase's power.
  logic work_clk;

  ppu_clock_gate u_work_clock_gate (
    .clk         (clk),
    .enable      (~mbist_active),
    .reset       (work_gate_reset),
    .test_enable (gate_test),
    .gated_clk   (work_clk)
  );

  // BUILD CLOCK
  // The syndrome builder runs from the sector's acceptance until the load has closed and its own
  // pipeline, queues and column fetch are empty.
  logic build_clk;
  logic build_start;       // the sector was accepted in the last cycle
  logic build_quiet;
  logic build_active;      // accepted, loading or not quiet in the last cycle
  logic build_enable;

  // The enable comes straight from a register, because the gate stands near the clock root. The
  // builder therefore starts a cycle after the accept, so that every cycle with work follows one that
  // accepted, loaded or had work. The gate closes one cycle after the builder is quiet.
  always_ff @(posedge clk) begin
    if (reset) begin
      build_start <= 1'b0;
      build_active <= 1'b0;
    end else begin
      build_start <= accept;
      build_active <= accept | load_open | ~build_quiet;
    end
  end

  assign build_enable = build_active;

  ppu_clock_gate u_build_clock_gate (
    .clk         (clk),
    .enable      (build_enable),
    .reset       (build_gate_reset),
    .test_enable (gate_test),
    .gated_clk   (build_clk)
  );

  ppu_syndrome_build u_syndrome_build (
    .clk         (build_clk),
    .reset       (reset),
    .reset_early      (reset_early),
    .load_start  (build_start),
    .beat_valid  (beat_valid),
    .beat_hard   (beat_hard),
    .col_en      (build_col_en),
    .col_addr    (build_col_addr),
    .col_rdata   (col_rdata),
    .syn_rd_en   (build_rd_en),
    .syn_rd_addr (build_rd_addr),
    .syn_rd_data (syn_rd_data),
    .syn_wr_en   (build_wr_en),
    .syn_wr_addr (build_wr_addr),
    .syn_wr_data (build_wr_data),
    .syn_wr_mask (build_wr_mask),
    .written     (written),
    .idle        (build_idle),
    .quiet       (build_quiet)
  );

  logic                            scan_start;
  logic                            scan_done;
  logic [12:0]                     scan_unsat;
  logic [SYN_BANKS-1:0]            scan_rd_en;
  logic [SYN_BANKS-1:0][4:0]       scan_rd_addr;
  logic [MAX_UNSAT-1:0][11:0]      unsat_checks;
  logic                            scan_busy;

  // SCAN CLOCK
  // The check scanner runs from its start until its done pulse has cleared. It is busy only in a cycle
  // after a start or a busy cycle, so the registered scan_active covers all but the start.
  logic scan_clk;
  logic scan_active;       // started or busy in the last cycle
  logic scan_enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_active <= 1'b0;
    end else begin
      scan_active <= scan_start | scan_busy;
    end
  end

  assign scan_enable = scan_start | scan_active;

  ppu_clock_gate u_scan_clock_gate (
    .clk         (clk),
    .enable      (scan_enable),
    .reset       (scan_gate_reset),
    .test_enable (gate_test),
    .gated_clk   (scan_clk)
  );

  ppu_check_scan u_check_scan (
    .clk          (scan_clk),
    .reset        (reset),
    .reset_early       (reset_early),
    .start        (scan_start),
    .written      (written),
    .syn_rd_en    (scan_rd_en),
    .syn_rd_addr  (scan_rd_addr),
    .syn_rd_data  (syn_rd_data),
    .done         (scan_done),
    .unsat_total  (scan_unsat),
    .unsat_checks (unsat_checks),
    .busy         (scan_busy)
  );

  // GATE RULES
  // A gate left open only costs power, which no output shows, so the rules are checked here. The
  // load and the scan never overlap, each unit's clock must be stopped during the other's phase,
  // and both are stopped while the memory test runs.
  assert property (@(posedge clk) disable iff (reset_early) scan_busy |-> !build_enable)
    else $error("syndrome builder clock open during the check scan");
  assert property (@(posedge clk) disable iff (reset_early) load_open |-> !scan_enable)
    else $error("check scanner clock open during the load");
  assert property (@(posedge clk) disable iff (reset_early) mbist_active |-> !(build_enable | scan_enable))
    else $error("syndrome builder or check scanner clock open during the memory test");

  // Each registered enable must cover every cycle in which its unit has work.
  assert property (@(posedge clk) disable iff (reset_early)
                   (build_start | load_open | ~build_quiet) |-> build_enable)
    else $error("syndrome builder clock closed in a cycle with work");
  assert property (@(posedge clk) disable iff (reset_early) (scan_start | scan_busy) |-> scan_enable)
    else $error("check scanner clock closed in a cycle with work");

  // PROCESSING
  logic                       proc_start;
  logic                       deadline;
  logic                       proc_trial_start;
  logic                       proc_trial_end;
  logic                       proc_done;
  logic                       proc_fixed;
  logic [11:0]                proc_trials;
  logic                       proc_col_en;
  logic [6:0]                 proc_col_addr;
  logic                       proc_row_en;
  logic [7:0]                 proc_row_addr;
  logic [REL_BANKS-1:0]       proc_rel_en;
  logic [REL_BANKS-1:0]       proc_rel_we;
  logic [REL_BANKS-1:0][7:0]  proc_rel_addr;
  logic [REL_BANKS-1:0][63:0] proc_rel_wdata;
  logic [SYN_BANKS-1:0]       proc_syn_rd_en;
  logic [SYN_BANKS-1:0][4:0]  proc_syn_rd_addr;
  logic [SYN_BANKS-1:0]       proc_syn_wr_en;
  logic [SYN_BANKS-1:0][4:0]  proc_syn_wr_addr;
  logic [SYN_BANKS-1:0][15:0] proc_syn_wr_data;
  logic [SYN_BANKS-1:0][15:0] proc_syn_wr_mask;

  ppu_process u_process (
    .clk          (work_clk),
    .reset        (reset),
    .start        (proc_start),
    .unsat_count  (scan_unsat[6:0]),
    .unsat_checks (unsat_checks),
    .deadline     (deadline),
    .trial_start  (proc_trial_start),
    .trial_end    (proc_trial_end),
    .done         (proc_done),
    .fixed        (proc_fixed),
    .trials       (proc_trials),
    .col_en       (proc_col_en),
    .col_addr     (proc_col_addr),
    .col_rdata    (col_rdata),
    .row_en       (proc_row_en),
    .row_addr     (proc_row_addr),
    .row_rdata    (row_rdata),
    .log_en       (log_en),
    .log_we       (log_we),
    .log_addr     (log_addr),
    .log_wdata    (log_wdata),
    .log_rdata    (log_rdata),
    .rel_en       (proc_rel_en),
    .rel_we       (proc_rel_we),
    .rel_addr     (proc_rel_addr),
    .rel_wdata    (proc_rel_wdata),
    .rel_rdata    (rel_rdata),
    .syn_rd_en    (proc_syn_rd_en),
    .syn_rd_addr  (proc_syn_rd_addr),
    .syn_rd_data  (syn_rd_data),
    .syn_wr_en    (proc_syn_wr_en),
    .syn_wr_addr  (proc_syn_wr_addr),
    .syn_wr_data  (proc_syn_wr_data),
    .syn_wr_mask  (proc_syn_wr_mask)
  );

  // EAST
  logic                       out_start;
  logic                       out_fixed;
  logic                       out_active;
  logic [REL_BANKS-1:0]       out_en;
  logic [REL_BANKS-1:0][7:0]  out_addr;

  ppu_sector_out u_sector_out (
    .clk        (clk),
    .reset      (reset),
    .start      (out_start),
    .fixed      (out_fixed),
    .active     (out_active),
    .out_claim  (out_claim),
    .read_en    (out_en),
    .read_addr  (out_addr),
    .rel_rdata  (rel_rdata),
    .sout_valid (sout_valid),
    .sout_sos   (sout_sos),
    .sout_data  (sout_data),
    .sout_fixed (sout_fixed)
  );

  // CONTROL
  ppu_sector_ctrl u_sector_ctrl (
    .clk              (clk),
    .reset            (reset),
    .reset_retimed    (reset_retimed),
    .reset_early           (reset_early),
    .sos_seen         (sos_seen),
    .accept           (accept),
    .load_open        (load_open),
    .last_beat        (last_beat),
    .build_idle       (build_idle),
    .scan_start       (scan_start),
    .scan_done        (scan_done),
    .scan_unsat       (scan_unsat),
    .proc_start       (proc_start),
    .deadline         (deadline),
    .proc_trial_start (proc_trial_start),
    .proc_trial_end   (proc_trial_end),
    .proc_done        (proc_done),
    .proc_fixed       (proc_fixed),
    .proc_trials      (proc_trials),
    .out_start        (out_start),
    .out_fixed        (out_fixed),
    .out_active       (out_active),
    .in_go            (in_go),
    .in_addr          (in_addr),
    .in_data          (in_data),
    .out_en           (out_en),
    .out_addr         (out_addr),
    .proc_rel_en      (proc_rel_en),
    .proc_rel_we      (proc_rel_we),
    .proc_rel_addr    (proc_rel_addr),
    .proc_rel_wdata   (proc_rel_wdata),
    .build_rd_en      (build_rd_en),
    .build_rd_addr    (build_rd_addr),
    .build_wr_en      (build_wr_en),
    .build_wr_addr    (build_wr_addr),
    .build_wr_data    (build_wr_data),
    .build_wr_mask    (build_wr_mask),
    .scan_rd_en       (scan_rd_en),
    .scan_rd_addr     (scan_rd_addr),
    .proc_syn_rd_en   (proc_syn_rd_en),
    .proc_syn_rd_addr (proc_syn_rd_addr),
    .proc_syn_wr_en   (proc_syn_wr_en),
    .proc_syn_wr_addr (proc_syn_wr_addr),
    .proc_syn_wr_data (proc_syn_wr_data),
    .proc_syn_wr_mask (proc_syn_wr_mask),
    .build_col_en     (build_col_en),
    .build_col_addr   (build_col_addr),
    .proc_col_en      (proc_col_en),
    .proc_col_addr    (proc_col_addr),
    .proc_row_en      (proc_row_en),
    .proc_row_addr    (proc_row_addr),
    .rel_en           (rel_en),
    .rel_we           (rel_we),
    .rel_addr         (rel_addr),
    .rel_wdata        (rel_wdata),
    .syn_rd_en        (syn_rd_en),
    .syn_rd_addr      (syn_rd_addr),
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
    .busy             (busy)
  );

endmodule
