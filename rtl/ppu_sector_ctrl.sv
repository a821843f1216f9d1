// Sector sequencer: latency count, phases, statistics, table access and the macro port multiplexers.
module ppu_sector_ctrl import ppu_pkg::*; (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         reset_retimed, // reset without the scan bypass
  input  logic                         reset_early,   // for the assertions only

  // WEST
  input  logic                         sos_seen,
  output logic                         accept,
  output logic                         load_open,
  input  logic                         last_beat,

  // SYNDROME
  input  logic                         build_idle,
  output logic                         scan_start,
  input  logic                         scan_done,
  input  logic [12:0]                  scan_unsat,

  // PROCESSING
  output logic                         proc_start,
  output logic                         deadline,
  input  logic                         proc_trial_start,
  input  logic                         proc_trial_end,
  input  logic                         proc_done,
  input  logic                         proc_fixed,
  input  logic [11:0]                  proc_trials,

  // EAST
  output logic                         out_start,
  output logic                         out_fixed,
  input  logic                         out_active,

  // RELIABILITY BANK CLIENTS
  input  logic [REL_BANKS-1:0]         in_go,
  input  logic [REL_BANKS-1:0][7:0]    in_addr,
  input  logic [REL_BANKS-1:0][59:0]   in_data,
  input  logic [REL_BANKS-1:0]         out_en,
  input  logic [REL_BANKS-1:0][7:0]    out_addr,       // zero while out_en is low
  input  logic [REL_BANKS-1:0]         proc_rel_en,
  input  logic [REL_BANKS-1:0]         proc_rel_we,
  input  logic [REL_BANKS-1:0][7:0]    proc_rel_addr,
  input  logic [REL_BANKS-1:0][63:0]   proc_rel_wdata,

  // SYNDROME BANK CLIENTS
  input  logic [SYN_BANKS-1:0]         build_rd_en,
  input  logic [SYN_BANKS-1:0][4:0]    build_rd_addr,
  input  logic [SYN_BANKS-1:0]         build_wr_en,
  input  logic [SYN_BANKS-1:0][4:0]    build_wr_addr,
  input  logic [SYN_BANKS-1:0][15:0]   build_wr_data,
  input  logic [SYN_BANKS-1:0][15:0]   build_wr_mask,
  input  logic [SYN_BANKS-1:0]         scan_rd_en,
  input  logic [SYN_BANKS-1:0][4:0]    scan_rd_addr,
  input  logic [SYN_BANKS-1:0]         proc_syn_rd_en,
  input  logic [SYN_BANKS-1:0][4:0]    proc_syn_rd_addr,
  input  logic [SYN_BANKS-1:0]         proc_syn_wr_en,
  input  logic [SYN_BANKS-1:0][4:0]    proc_syn_wr_addr,
  input  logic [SYN_BANKS-1:0][15:0]   proc_syn_wr_data,
  input  logic [SYN_BANKS-1:0][15:0]   proc_syn_wr_mask,

  // TABLE CLIENTS
  input  logic                         build_col_en,
  input  logic [6:0]                   build_col_addr,
  input  logic                         proc_col_en,
  input  logic [6:0]                   proc_col_addr,
  input  logic                         proc_row_en,
  input  logic [7:0]                   proc_row_addr,

  // MACRO PORTS
  output logic [REL_BANKS-1:0]         rel_en,
  output logic [REL_BANKS-1:0]         rel_we,
  output logic [REL_BANKS-1:0][7:0]    rel_addr,
  output logic [REL_BANKS-1:0][63:0]   rel_wdata,
  output logic [SYN_BANKS-1:0]         syn_rd_en,
  output logic [SYN_BANKS-1:0][4:0]    syn_rd_addr,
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

  // TABLE ACCESS
  input  logic                         table_req,
  input  logic                         table_write,
  input  logic                         table_row,
  input  logic [7:0]                   table_addr,
  input  logic [63:0]                  table_wdata,
  output logic                         table_ack,
  output logic                         table_err,
  output logic [63:0]                  table_rdata,

  // STATISTICS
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
  output logic                         busy
);

  // Edges from out_start to the first output beat in ppu_sector_out.
  localparam int OUT_LEAD = 6;

  // SECTOR CAPTURE
  // The cycle in which the link register holds sin_sos is cycle 0, and age counts from there. The
  // next sector is taken from cycle 9,216 on, once sector_active has dropped; the output of the
  // sector before still runs then and keeps busy high.
  logic        sector_active;
  logic [13:0] age;
  logic        age_load_end;      // age is LOAD_CYCLES - 1
  logic        age_deadline;      // age is DEADLINE_CYCLE
  logic        age_out_start;     // age is SECTOR_CYCLES - OUT_LEAD - 1
  logic        age_last;          // age is SECTOR_CYCLES - 1
  logic        drop;
  logic        load_close;
  logic        load_done;

  assign accept = sos_seen & ~sector_active & ~mbist_active & ~reset;
  // A sin_sos sampled on the last edge before the core enters reset is decided in the first reset
  // cycle, and is counted. The link register is cleared from the next edge on.
  assign drop = sos_seen & ~accept;
  assign busy = sector_active | out_active;
  assign core_idle = ~sector_active & ~out_active & ~sos_seen;

  // The load is open only inside an active sector, where a sin_sos is always a drop.
  assign load_close = load_open & (last_beat | age_load_end | (sos_seen & ~reset));

  always_ff @(posedge clk) begin
    if (reset) begin
      sector_active <= 1'b0;
      age <= '0;
      load_open <= 1'b0;
      load_done <= 1'b0;
    end else if (accept) begin
      sector_active <= 1'b1;
      age <= 14'd1;
      load_open <= 1'b1;
      load_done <= 1'b0;
    end else begin
      if (sector_active) begin
        age <= age + 14'd1;
      end
      if (age_last) begin
        sector_active <= 1'b0;
      end
      if (load_close) begin
        load_open <= 1'b0;
        load_done <= 1'b1;
      end
    end
  end

  // AGE MARKS
  // Each mark is the compare of the next age, taken from the present one.
  always_ff @(posedge clk) begin
    if (reset || accept) begin
      age_load_end <= 1'b0;
      age_deadline <= 1'b0;
      age_out_start <= 1'b0;
      age_last <= 1'b0;
    end else if (sector_active) begin
      age_load_end <= age == 14'(LOAD_CYCLES - 2);
      age_deadline <= age == 14'(DEADLINE_CYCLE - 1);
      age_out_start <= age == 14'(SECTOR_CYCLES - OUT_LEAD - 2);
      age_last <= age == 14'(SECTOR_CYCLES - 2);
    end
  end

  // BYPASS
  // The bit follows CTRL.BYPASS while no sector is active, so a sector keeps the value that CTRL held in
  // its cycle 0. A write that updates CTRL on the edge that accepts the sector is left to the next one.
  logic sector_bypass;

  always_ff @(posedge clk) begin
    if (!sector_active) begin
      sector_bypass <= ctrl_bypass;
    end
  end

  // CYCLES AFTER THE LAST BEAT
  logic [15:0] since_last;

  always_ff @(posedge clk) begin
    if (load_close) begin
      since_last <= 16'd1;
    end else if (sector_active) begin
      since_last <= since_last + 16'd1;
    end
  end

  // PHASES
  logic        scan_begun;
  logic        proc_select;
  logic        result_ready;
  logic        result_fixed;
  logic [12:0] result_unsat;
  logic [11:0] result_trials;
  logic [15:0] result_start;
  logic [15:0] result_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_start <= 1'b0;
      scan_begun <= 1'b0;
      proc_start <= 1'b0;
      proc_select <= 1'b0;
      result_ready <= 1'b0;
      deadline <= 1'b0;
      out_start <= 1'b0;
    end else begin
      scan_start <= 1'b0;
      proc_start <= 1'b0;
      out_start <= 1'b0;
      if (accept) begin
        scan_begun <= 1'b0;
        result_ready <= 1'b0;
        deadline <= 1'b0;
      end else if (sector_active) begin
        if (load_done && build_idle && !scan_begun) begin
          scan_start <= 1'b1;
          scan_begun <= 1'b1;
        end
        if (scan_done) begin
          if (scan_unsat == 13'd0 || scan_unsat > 13'(MAX_UNSAT) || sector_bypass) begin
            result_ready <= 1'b1;
          end else begin
            proc_start <= 1'b1;
            proc_select <= 1'b1;
          end
        end
        if (proc_select && proc_done) begin
          proc_select <= 1'b0;
          result_ready <= 1'b1;
        end
        // No trial retires after cycle 8,960.
        if (age_deadline) begin
          deadline <= 1'b1;
        end
        if (age_out_start) begin
          out_start <= 1'b1;
        end
        if (age_last) begin
          deadline <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      result_fixed <= 1'b0;
      result_trials <= '0;
      result_start <= '0;
      result_end <= '0;
    end else begin
      if (scan_done) begin
        result_unsat <= scan_unsat;
        result_fixed <= scan_unsat == 13'd0;
        if (scan_unsat == 13'd0) begin
          result_start <= since_last;
          result_end <= since_last;
        end
      end
      if (proc_select && proc_trial_start) begin
        result_start <= since_last;
      end
      if (proc_select && proc_trial_end) begin
        result_end <= since_last;
      end
      if (proc_select && proc_done) begin
        result_fixed <= proc_fixed;
        result_trials <= proc_trials;
      end
    end
  end

  assign out_fixed = result_ready & result_fixed;

  // EVENT RESET
  // Each event to the register side stays high for two cycles so that the half-rate register clock
  // samples it once. Their registers are cleared from the fourth cycle of the core's reset, so that
  // events started on the edges before it, and a drop decided in its first cycle, still run their two
  // cycles. The minimum reset length covers the delay. The delay registers take the retiming flop's
  // output, not the reset with its scan bypass, so that no path from the reset port reaches them.
  logic reset_first;
  logic reset_second;
  logic reset_third;
  logic event_reset;

  always_ff @(posedge clk) begin
    reset_first <= reset_retimed;
    reset_second <= reset_first;
    reset_third <= reset_second;
  end

  assign event_reset = reset & reset_third;

  // STATISTICS
  // A report starts only outside reset, so a first beat that the reset stops is not counted.
  logic stat_second;
  logic stat_event;

  assign stat_event = sector_active & age_last & ~reset;

  always_ff @(posedge clk) begin
    if (event_reset) begin
      stat_valid <= 1'b0;
      stat_second <= 1'b0;
    end else begin
      stat_valid <= stat_event | stat_second;
      stat_second <= stat_event;
    end
  end

  always_ff @(posedge clk) begin
    if (stat_event) begin
      stat_fixed <= out_fixed;
      stat_unsat <= result_unsat;
      stat_trials <= result_trials;
      stat_trial_start <= result_start;
      stat_trial_end <= result_end;
    end
  end

  // DROPS
  // Each drop is held in the count for two cycles, so exactly one axi_clk edge adds it. Drops on
  // successive edges overlap in the count, which then reads 2, so no drop waits for another.
  logic drop_last;

  always_ff @(posedge clk) begin
    if (event_reset) begin
      drop_last <= 1'b0;
      stat_drop <= '0;
    end else begin
      drop_last <= drop;
      stat_drop <= 2'(drop) + 2'(drop_last);
    end
  end

  // TABLE ACCESS
  // The macro is enabled straight from the request in the cycle before the performing edge, so the
  // read data is on the macro output while table_ack is first high; it is held from the next edge on.
  // table_ack has no reset: a reset of the register side drops table_req, which clears it.
  logic        table_go;
  logic        table_refuse;
  logic        table_access;
  logic        table_live;
  logic        table_live_row;
  logic [63:0] table_held;
  logic [63:0] table_read;

  assign table_go = table_req & ~table_ack & ~reset;
  assign table_refuse = mbist_active | busy | sos_seen;
  assign table_access = table_go & ~table_refuse;

  always_ff @(posedge clk) begin
    if (!table_req) begin
      table_ack <= 1'b0;
    end else if (table_go) begin
      table_ack <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (table_go) begin
      table_err <= table_refuse;
      table_live_row <= table_row;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      table_live <= 1'b0;
    end else begin
      table_live <= table_access & ~table_write;
    end
  end

  assign table_read = table_live_row ? {32'b0, row_rdata} : col_rdata;

  always_ff @(posedge clk) begin
    if (table_live) begin
      table_held <= table_read;
    end
  end

  assign table_rdata = table_live ? table_read : table_held;

  // RELIABILITY BANK PORTS
  // The output reads and the load writes never share a bank in a cycle; ppu_process owns the banks
  // only between its start and done, when both are idle.
  always_comb begin
    for (int b = 0; b < REL_BANKS; b++) begin
      rel_en[b] = in_go[b] | out_en[b] | (proc_select & proc_rel_en[b]);
      rel_we[b] = in_go[b] | (proc_select & proc_rel_we[b]);
      rel_addr[b] = ({8{in_go[b]}} & in_addr[b]) | out_addr[b] | ({8{proc_select}} & proc_rel_addr[b]);
      rel_wdata[b] = proc_select ? proc_rel_wdata[b] : {4'b0, in_data[b]};
    end
  end

  // SYNDROME BANK PORTS
  always_comb begin
    for (int r = 0; r < SYN_BANKS; r++) begin
      syn_rd_en[r] = build_rd_en[r] | scan_rd_en[r] | (proc_select & proc_syn_rd_en[r]);
      syn_rd_addr[r] = ({5{build_rd_en[r]}} & build_rd_addr[r])
                     | ({5{scan_rd_en[r]}} & scan_rd_addr[r])
                     | ({5{proc_select}} & proc_syn_rd_addr[r]);
      syn_wr_en[r] = build_wr_en[r] | (proc_select & proc_syn_wr_en[r]);
      syn_wr_addr[r] = proc_select ? proc_syn_wr_addr[r] : build_wr_addr[r];
      syn_wr_data[r] = proc_select ? proc_syn_wr_data[r] : build_wr_data[r];
      syn_wr_mask[r] = proc_select ? proc_syn_wr_mask[r] : build_wr_mask[r];
    end
  end

  // TABLE PORTS
  assign col_en = (table_access & ~table_row) | build_col_en | (proc_select & proc_col_en);
  assign col_we = ~busy & table_write;
  assign col_addr = ({7{build_col_en}} & build_col_addr)
                  | ({7{proc_select}} & proc_col_addr)
                  | ({7{~busy}} & table_addr[6:0]);
  assign col_wdata = table_wdata;
  assign row_en = (table_access & table_row) | (proc_select & proc_row_en);
  assign row_we = ~busy & table_write;
  assign row_addr = ({8{proc_select}} & proc_row_addr) | ({8{~busy}} & table_addr);
  assign row_wdata = table_wdata[31:0];

  // CHECKS
  assert property (@(posedge clk) disable iff (reset_early) ~|(in_go & out_en))
    else $error("load write and output read meet on a reliability bank");
  assert property (@(posedge clk) disable iff (reset_early) proc_select |-> ~|{in_go, out_en, build_rd_en, build_wr_en, scan_rd_en, build_col_en})
    else $error("a load, scan or output client is active during processing");
  assert property (@(posedge clk) disable iff (reset_early) out_start |-> result_ready)
    else $error("sector output starts before processing has finished");

endmodule
