`timescale 1ns / 1ps

module ppu_scan_tb;
  import ppu_pkg::*;

  localparam logic [11:0] ADDR_STATUS  = 12'h004;
  localparam logic [11:0] ADDR_SECTORS = 12'h008;
  localparam logic [11:0] ADDR_FIXED   = 12'h00C;
  localparam logic [11:0] ADDR_DROPPED = 12'h010;
  localparam logic [11:0] ADDR_LAST    = 12'h014;
  localparam logic [11:0] ADDR_TIMING  = 12'h018;
  localparam logic [11:0] ADDR_COLUMN  = 12'h400;
  localparam logic [11:0] ADDR_ROW     = 12'h800;
  localparam logic [1:0] OKAY = 2'd0;
  localparam int AXI_TIMEOUT = 400;   // axi_clk cycles
  localparam int RELEASE_EDGES = 4;
  localparam int CORE_READY = 0;      // STATUS bits
  localparam int MBIST = 2;

  // TAP
  localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_SCAN_CFG     = 4'b1010;
  localparam int MBIST_STATUS_BITS = 43;
  localparam int MBIST_MIN_CYCLES = 5000;
  localparam int MBIST_MAX_CYCLES = 6000;
  localparam int TCK_HOLD_CYCLES = 1500;   // tap_tck held low after an update
  localparam int UPDATE_CYCLES = 40;       // falling tap_tck edge to the first STATUS read that shows it

  // Each sector meets the one before it in the list's slots, so their order is part of the test.
  // xbar_word, last, is a sector in which a syndrome read merged across banks changes the outcome, at
  // the lane timing that the seven before it leave.
  localparam int CASES = 8;
  localparam string NAMES [CASES] = '{"scan_row3", "scan_row5", "scan_row7", "scan_row6a", "scan_row6b",
                                      "scan_row6c", "scan_row6d", "xbar_word"};

  // CLOCKS
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic tap_tck = 1'b0;
  logic rst_n = 1'b1;
  logic axi_aresetn = 1'b1;
  logic tap_trst_n = 1'b1;
  real period_ns = 0.7143;
  realtime last_fall_ns = -1.0;
  int cyc = 0;

  initial begin
    int period_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    forever begin
      #((period_ps - period_ps / 2) / 1000.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #((period_ps / 2) / 1000.0);
      clk = 1'b0;
      last_fall_ns = $realtime;
    end
  end

  // With tck_run low the generator ends its cycle and holds tap_tck low. It rises again at once when
  // tck_run is set.
  bit tck_run = 1'b1;

  initial begin
    #3.217;
    forever begin
      if (!tck_run) wait (tck_run);
      tap_tck = 1'b1;
      #10;
      tap_tck = 1'b0;
      #10;
    end
  end

  always @(posedge clk) cyc <= cyc + 1;

  // DUT
  logic        sin_valid = 1'b0;
  logic        sin_sos = 1'b0;
  logic [59:0] sin_data = '0;
  logic        sout_valid;
  logic        sout_sos;
  logic [63:0] sout_data;
  logic        sout_fixed;

  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = 4'hF;
  logic        axi_bvalid;
  logic        axi_bready = 1'b0;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [11:0] axi_araddr = '0;
  logic        axi_rvalid;
  logic        axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  logic        tap_tms = 1'b1;
  logic        tap_tdi = 1'b0;
  logic        tap_tdo;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_mbist_en = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  ppu_top dut (.*);

  // ERRORS
  string test_name = "scan_list";
  int errors = 0;
  int watchdog_cycles = 90000;

  function automatic void fail(string message);
    errors++;
    $error("[%0.3f ns, edge %0d] %s", $realtime, cyc, message);
  endfunction

  always @(posedge clk)
    if (cyc == watchdog_cycles) begin
      fail($sformatf("watchdog: still running after %0d cycles", cyc));
      $display("BENCH FAIL");
      $finish;
    end

  // CASES
  string case_dir = "tests/cases";
  logic [59:0] in_mem [CASES * SECTOR_BEATS];
  logic [63:0] out_mem [CASES * OUT_BEATS];
  logic [31:0] exp_mem [CASES * 3];
  logic [63:0] column_words [128];
  logic [31:0] row_words [256];

  function automatic int count_lines(string path);
    int fd;
    int lines;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) return -1;
    lines = 0;
    while ($fgets(line, fd) > 0)
      if (line.len() > 1) lines++;
    $fclose(fd);
    return lines;
  endfunction

  // A missing or short file fails the run rather than leaving X in the expectations.
  function automatic void read_file(string path, int lines);
    int found;
    found = count_lines(path);
    if (found != lines) fail($sformatf("%s: %0d lines, expected %0d", path, found, lines));
  endfunction

  function automatic void load_cases();
    string stem;
    read_file({case_dir, "/code_column.hex"}, 128);
    read_file({case_dir, "/code_row.hex"}, 256);
    $readmemh({case_dir, "/code_column.hex"}, column_words);
    $readmemh({case_dir, "/code_row.hex"}, row_words);
    for (int id = 0; id < CASES; id++) begin
      stem = {case_dir, "/", NAMES[id]};
      read_file({stem, ".in.hex"}, SECTOR_BEATS);
      read_file({stem, ".out.hex"}, OUT_BEATS);
      read_file({stem, ".exp.hex"}, 3);
      $readmemh({stem, ".in.hex"}, in_mem, id * SECTOR_BEATS, (id + 1) * SECTOR_BEATS - 1);
      $readmemh({stem, ".out.hex"}, out_mem, id * OUT_BEATS, (id + 1) * OUT_BEATS - 1);
      $readmemh({stem, ".exp.hex"}, exp_mem, 3 * id, 3 * id + 2);
    end
  endfunction

  // OUTPUT MONITOR
  // Sector n is captured on edge sos_edge[n], and its beat k is sampled SECTOR_CYCLES + 1 + k edges later.
  int sos_edge [CASES] = '{default: -1};
  int sos_count = 0;
  int out_head = 0;
  int beats_bad [CASES] = '{default: 0};
  int fixed_bad [CASES] = '{default: 0};
  int first_out [CASES] = '{default: -1};
  bit checking = 1'b0;

  always @(posedge clk) begin : monitor
    int beat;
    int id;
    bit expected;
    expected = 1'b0;
    beat = 0;
    if (checking) begin
      if (out_head < sos_count) begin
        beat = cyc - sos_edge[out_head] - SECTOR_CYCLES - 1;
        expected = beat >= 0 && beat < OUT_BEATS;
      end
      if (expected) begin
        id = out_head;
        if (!sout_valid || sout_sos !== (beat == 0))
          fail($sformatf("%s beat %0d: sout_valid %b, sout_sos %b", NAMES[id], beat, sout_valid, sout_sos));
        if (sout_fixed !== exp_mem[3 * id][0]) begin
          fixed_bad[id]++;
          if (fixed_bad[id] == 1)
            fail($sformatf("%s beat %0d: sout_fixed %b, expected %b", NAMES[id], beat, sout_fixed,
                           exp_mem[3 * id][0]));
        end
        if (sout_data !== out_mem[id * OUT_BEATS + beat]) begin
          beats_bad[id]++;
          if (beats_bad[id] <= 4)
            fail($sformatf("%s beat %0d: sout_data %h, expected %h", NAMES[id], beat, sout_data,
                           out_mem[id * OUT_BEATS + beat]));
        end
        if (beat == 0) first_out[id] = cyc;
        if (beat == OUT_BEATS - 1) out_head++;
      end else if (sout_valid || sout_sos || sout_fixed || sout_data != '0) begin
        fail($sformatf("output outside a sector: valid %b sos %b fixed %b data %h", sout_valid, sout_sos,
                       sout_fixed, sout_data));
      end
      if (sin_valid && sin_sos && sos_count < CASES) begin
        sos_edge[sos_count] = cyc;
        sos_count++;
      end
    end
  end

  // AXI4-LITE MASTER
  // Stimulus changes on falling clk edges, and the two tasks never overlap.
  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    bit address_done;
    bit done;
    @(negedge clk);
    axi_araddr = address;
    axi_arvalid = 1'b1;
    axi_rready = 1'b1;
    address_done = 1'b0;
    done = 1'b0;
    data = '0;
    for (int waited = 0; waited < AXI_TIMEOUT && !done; waited++) begin
      @(posedge axi_clk);
      if (axi_arvalid && axi_arready) address_done = 1'b1;
      if (axi_rvalid) begin
        data = axi_rdata;
        done = 1'b1;
        if (axi_rresp != OKAY) fail($sformatf("read %h: response %0d", address, axi_rresp));
      end
      @(negedge clk);
      if (address_done) axi_arvalid = 1'b0;
    end
    if (!done) fail($sformatf("read %h: no response", address));
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    bit address_done;
    bit data_done;
    bit done;
    @(negedge clk);
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_bready = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    done = 1'b0;
    for (int waited = 0; waited < AXI_TIMEOUT && !done; waited++) begin
      @(posedge axi_clk);
      if (axi_awvalid && axi_awready) address_done = 1'b1;
      if (axi_wvalid && axi_wready) data_done = 1'b1;
      if (axi_bvalid) begin
        done = 1'b1;
        if (axi_bresp != OKAY) fail($sformatf("write %h: response %0d", address, axi_bresp));
      end
      @(negedge clk);
      if (address_done) axi_awvalid = 1'b0;
      if (data_done) axi_wvalid = 1'b0;
    end
    if (!done) fail($sformatf("write %h: no response", address));
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
  endtask

  // SETUP
  task automatic power_on();
    logic [31:0] status;
    #0.2;
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    tap_trst_n = 1'b0;
    repeat (80) @(negedge clk);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    tap_trst_n = 1'b1;
    repeat (RELEASE_EDGES) @(negedge clk);
    status = '0;
    for (int poll = 0; poll < 100 && !status[0]; poll++) axi_read(ADDR_STATUS, status);
    if (!status[0]) fail("STATUS.CORE_READY never rose");
  endtask

  task automatic load_tables();
    for (int word = 0; word < 128; word++) begin
      axi_write(ADDR_COLUMN + 12'(8 * word), column_words[word][31:0]);
      axi_write(ADDR_COLUMN + 12'(8 * word + 4), column_words[word][63:32]);
    end
    for (int word = 0; word < 256; word++) axi_write(ADDR_ROW + 12'(4 * word), row_words[word]);
  endtask

  // SECTORS
  // One beat a cycle, each sector starting one sector time after the one before, so the loads overlap
  // the outputs.
  task automatic send_sector(input int id);
    @(negedge clk);
    for (int beat = 0; beat < SECTOR_BEATS; beat++) begin
      sin_valid = 1'b1;
      sin_sos = beat == 0;
      sin_data = in_mem[id * SECTOR_BEATS + beat];
      @(negedge clk);
    end
    sin_valid = 1'b0;
    sin_sos = 1'b0;
    sin_data = '0;
  endtask

  // LAST is read once the sector's first output beat has left, while the next sector loads.
  task automatic check_last(input int id);
    logic [31:0] value;
    while (first_out[id] < 0 || cyc < first_out[id] + 8) @(negedge clk);
    axi_read(ADDR_LAST, value);
    if (value[12:0] !== exp_mem[3 * id + 1][12:0])
      fail($sformatf("%s: LAST unsatisfied checks %0d, expected %0d", NAMES[id], value[12:0],
                     exp_mem[3 * id + 1]));
    if (value[16] !== exp_mem[3 * id][0])
      fail($sformatf("%s: LAST fixed %b, expected %b", NAMES[id], value[16], exp_mem[3 * id][0]));
    if (value[31:20] !== exp_mem[3 * id + 2][11:0])
      fail($sformatf("%s: LAST trials %0d, expected %0d", NAMES[id], value[31:20], exp_mem[3 * id + 2]));
  endtask

  // ALIGNMENT
  task automatic align_clk();
    if ($realtime != last_fall_ns) @(negedge clk);
  endtask

  // Returns at the falling clk edge just before edge edge_index.
  task automatic wait_edge(input int edge_index);
    align_clk();
    while (cyc < edge_index) @(negedge clk);
  endtask

  // Returns the index of the next edge, chosen to be a rising axi_clk edge or not.
  task automatic next_edge(input bit axi_edge, output int edge_index);
    align_clk();
    while ((axi_clk == 1'b0) != axi_edge) @(negedge clk);
    edge_index = cyc;
  endtask

  function automatic string phase_name(input bit axi_edge);
    return axi_edge ? "on a rising axi_clk edge" : "between rising axi_clk edges";
  endfunction

  task automatic pulse_rst_n(input int length);
    align_clk();
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    repeat (RELEASE_EDGES) @(negedge clk);
  endtask

  // REGISTER READS
  task automatic read_check(input logic [11:0] address, input logic [31:0] want, input string what);
    logic [31:0] value;
    axi_read(address, value);
    if (value !== want) fail($sformatf("%s: read %h, expected %h", what, value, want));
  endtask

  // Polls STATUS until the bit reads value, for at most limit cycles, and returns the edge of that read.
  task automatic wait_status(input int index, input bit value, input int limit, input string what,
                             output int seen);
    logic [31:0] status;
    int begin_cyc;
    begin_cyc = cyc;
    seen = -1;
    while (seen < 0) begin
      axi_read(ADDR_STATUS, status);
      if (status[index] === value) seen = cyc;
      else if (cyc > begin_cyc + limit) begin
        fail($sformatf("%s: STATUS[%0d] not %b after %0d cycles", what, index, value, cyc - begin_cyc));
        return;
      end
    end
  endtask

  // STATUS POLLER
  // Back-to-back STATUS reads while polling is set. A read returns the value of the axi_clk edge before
  // the one on which it ends.
  bit polling = 1'b0;
  realtime poll_ns [$];
  int poll_edge [$];
  logic [31:0] poll_value [$];

  task automatic poll_status();
    logic [31:0] value;
    poll_ns.delete();
    poll_edge.delete();
    poll_value.delete();
    while (polling) begin
      axi_read(ADDR_STATUS, value);
      poll_ns.push_back($realtime);
      poll_edge.push_back(cyc);
      poll_value.push_back(value);
    end
  endtask

  // TAP DRIVER
  realtime tck_fall_ns = 0.0;
  int tck_fall_edge = 0;
  int capture_edge = 0;

  task automatic tap_step(input bit tms, input bit tdi, output bit tdo);
    @(negedge tap_tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tap_tck);
    tdo = tap_tdo;
  endtask

  // Called on a rising tap_tck edge. The falling edge that follows is the last one until tck_release.
  task automatic tck_hold();
    tck_run = 1'b0;
    @(negedge tap_tck);
    tck_fall_ns = $realtime;
    tck_fall_edge = cyc;
  endtask

  // tms is taken by the first rising edge, which comes at once.
  task automatic tck_release(input bit tms);
    tap_tms = tms;
    tck_run = 1'b1;
  endtask

  task automatic tap_logic_reset();
    bit tdo;
    repeat (5) tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // Run-Test/Idle to Run-Test/Idle
  task automatic tap_ir(input logic [3:0] code);
    bit tdo;
    logic [3:0] captured;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], tdo);
      captured[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    if (captured !== 4'b0001) fail($sformatf("IR capture %b while loading %b", captured, code));
  endtask

  // From Capture-DR to Update-DR. The task returns on the rising edge that enters Update-DR.
  task automatic tap_dr_shift(input int length, input logic [63:0] value, output logic [63:0] captured);
    bit tdo;
    captured = '0;
    tap_step(1'b0, 1'b0, tdo);
    capture_edge = cyc;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, value[i], tdo);
      captured[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
  endtask

  task automatic tap_dr_to_update(input int length, input logic [63:0] value, output logic [63:0] captured);
    bit tdo;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_dr_shift(length, value, captured);
  endtask

  task automatic tap_dr(input int length, input logic [63:0] value, output logic [63:0] captured);
    bit tdo;
    tap_dr_to_update(length, value, captured);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic mbist_ctrl_write(input int select, input bit start);
    logic [63:0] captured;
    tap_dr(6, {58'd0, 5'(select), start}, captured);
  endtask

  // Done reaches MBIST_STATUS from the fifth rising tap_tck edge after STATUS.MBIST falls, so two edges
  // in Run-Test/Idle come ahead of the three that lead to the capture.
  task automatic mbist_status_read(output logic [42:0] status);
    logic [63:0] captured;
    bit tdo;
    repeat (2) tap_step(1'b0, 1'b0, tdo);
    tap_dr(MBIST_STATUS_BITS, '0, captured);
    status = captured[42:0];
  endtask

  // The STATUS bit must read old_value in every read that ended ahead of the falling tap_tck edge in
  // Update-DR, at least one of them in the high phase just before it, and new_value from at most
  // UPDATE_CYCLES cycles after that edge to the end of the hold.
  function automatic void judge_update(input string what, input int index, input bit old_value, input bit new_value,
                                       input realtime rise_ns);
    int early;
    int high;
    int first;
    early = 0;
    high = 0;
    first = -1;
    foreach (poll_ns[n]) begin
      if (poll_ns[n] < tck_fall_ns) begin
        early++;
        if (poll_ns[n] >= rise_ns) high++;
        if (poll_value[n][index] !== old_value)
          fail($sformatf("%s: STATUS[%0d] read %b at edge %0d, before the falling tap_tck edge in Update-DR",
                         what, index, poll_value[n][index], poll_edge[n]));
      end else if (first < 0) begin
        if (poll_value[n][index] === new_value) first = n;
      end else if (poll_value[n][index] !== new_value) begin
        fail($sformatf("%s: STATUS[%0d] back to %b at edge %0d", what, index, poll_value[n][index], poll_edge[n]));
      end
    end
    if (high == 0) fail($sformatf("%s: no STATUS read ended in the high phase of Update-DR", what));
    if (first < 0) begin
      fail($sformatf("%s: STATUS[%0d] still %b %0d cycles after the falling tap_tck edge in Update-DR (edge %0d), tap_tck held low",
                     what, index, old_value, TCK_HOLD_CYCLES, tck_fall_edge));
    end else if (poll_edge[first] - tck_fall_edge > UPDATE_CYCLES) begin
      fail($sformatf("%s: STATUS[%0d] read %b only %0d cycles after the falling tap_tck edge in Update-DR",
                     what, index, new_value, poll_edge[first] - tck_fall_edge));
    end else begin
      $display("%s: STATUS[%0d] read %b in %0d reads up to the falling tap_tck edge in Update-DR (%0d of them in its high phase), then %b from %0d cycles after it with tap_tck held low",
               what, index, old_value, early, high, new_value, poll_edge[first] - tck_fall_edge);
    end
  endfunction

  // Writes a data register with tap_tck held low in Update-DR for TCK_HOLD_CYCLES while STATUS is polled.
  // The TAP ends in Run-Test/Idle.
  task automatic update_held(input int length, input logic [63:0] value, input string what, input int index,
                             input bit old_value, input bit new_value);
    logic [63:0] captured;
    realtime rise_ns;
    polling = 1'b1;
    fork
      poll_status();
      begin
        tap_dr_to_update(length, value, captured);
        rise_ns = $realtime;
        tck_hold();
        wait_edge(tck_fall_edge + TCK_HOLD_CYCLES);
        if (tap_tck !== 1'b0) fail($sformatf("%s: tap_tck not held low", what));
        polling = 1'b0;
      end
    join
    judge_update(what, index, old_value, new_value, rise_ns);
    tck_release(1'b0);
  endtask

  // TRIAL OUTPUT MONITOR
  // Each expected sector gives its case, the edge that samples its sin_sos, and how many of its beats leave
  // before a reset cuts it short. Outside those beats the east edge must be quiet.
  int trial_case [$];
  int trial_sos [$];
  int trial_beats [$];
  int trial_bad = 0;
  bit watching = 1'b0;

  always @(posedge clk) begin : trial_monitor
    int beat;
    int id;
    bit expected;
    expected = 1'b0;
    beat = 0;
    id = 0;
    if (watching) begin
      if (trial_sos.size() > 0) begin
        beat = cyc - trial_sos[0] - SECTOR_CYCLES - 1;
        id = trial_case[0];
        if (beat >= trial_beats[0]) begin
          void'(trial_case.pop_front());
          void'(trial_sos.pop_front());
          void'(trial_beats.pop_front());
        end else begin
          expected = beat >= 0;
        end
      end
      if (expected) begin
        if (!sout_valid || sout_sos !== (beat == 0))
          fail($sformatf("%s beat %0d: sout_valid %b, sout_sos %b", NAMES[id], beat, sout_valid, sout_sos));
        if (sout_fixed !== exp_mem[3 * id][0])
          fail($sformatf("%s beat %0d: sout_fixed %b", NAMES[id], beat, sout_fixed));
        if (sout_data !== out_mem[id * OUT_BEATS + beat]) begin
          trial_bad++;
          if (trial_bad <= 4)
            fail($sformatf("%s beat %0d: sout_data %h, expected %h", NAMES[id], beat, sout_data,
                           out_mem[id * OUT_BEATS + beat]));
        end
      end else if (sout_valid || sout_sos || sout_fixed || sout_data != '0) begin
        fail($sformatf("output outside a sector: valid %b sos %b fixed %b data %h", sout_valid, sout_sos,
                       sout_fixed, sout_data));
      end
    end
  end

  // Beats at full rate, with sin_sos sampled on edge sos
  task automatic send_beats(input int id, input int sos, input int beats = SECTOR_BEATS);
    wait_edge(sos);
    for (int beat = 0; beat < beats; beat++) begin
      sin_valid = 1'b1;
      sin_sos = beat == 0;
      sin_data = in_mem[id * SECTOR_BEATS + beat];
      @(negedge clk);
    end
    sin_valid = 1'b0;
    sin_sos = 1'b0;
    sin_data = '0;
  endtask

  task automatic expect_sector(input int id, input int sos, input int beats);
    trial_case.push_back(id);
    trial_sos.push_back(sos);
    trial_beats.push_back(beats);
  endtask

  // STATISTICS
  typedef struct {
    logic [31:0] sectors;
    logic [31:0] fixed;
    logic [31:0] dropped;
    logic [31:0] last;
    logic [31:0] timing;
  } stats_t;

  task automatic read_stats(output stats_t stats);
    axi_read(ADDR_SECTORS, stats.sectors);
    axi_read(ADDR_FIXED, stats.fixed);
    axi_read(ADDR_DROPPED, stats.dropped);
    axi_read(ADDR_LAST, stats.last);
    axi_read(ADDR_TIMING, stats.timing);
  endtask

  function automatic logic [31:0] expected_last(input int id);
    return {exp_mem[3 * id + 2][11:0], 3'b0, exp_mem[3 * id][0], 3'b0, exp_mem[3 * id + 1][12:0]};
  endfunction

  // TEST TAP_UPDATE
  task automatic run_tap_update();
    logic [63:0] captured;
    logic [42:0] status;
    int seen;
    load_tables();
    tap_logic_reset();

    // memory test start, held in Update-DR
    scan_mbist_en = 1'b1;
    tap_ir(IR_MBIST_CTRL);
    mbist_ctrl_write(0, 1'b0);
    update_held(6, 64'd1, "MBIST_CTRL 000001", MBIST, 1'b0, 1'b1);
    wait_status(MBIST, 1'b1, 400, "memory test start", seen);
    wait_status(MBIST, 1'b0, MBIST_MAX_CYCLES + 400, "memory test end", seen);
    tap_ir(IR_MBIST_STATUS);
    mbist_status_read(status);
    if (status !== 43'h3) fail($sformatf("MBIST_STATUS %h after the test, expected 3", status));
    else $display("memory test ended at edge %0d, MBIST_STATUS %h", seen, status);
    tap_ir(IR_MBIST_CTRL);
    mbist_ctrl_write(0, 1'b0);
    scan_mbist_en = 1'b0;

    // core reset released in capture, with rst_n low
    tap_ir(IR_SCAN_CFG);
    tap_dr(2, 64'd0, captured);
    align_clk();
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    scan_mode = 1'b1;
    repeat (4) @(negedge clk);
    read_check(ADDR_STATUS, 32'h0, "STATUS in capture with rst_n low");
    update_held(2, 64'd2, "SCAN_CFG 0 to 2", CORE_READY, 1'b0, 1'b1);
    update_held(2, 64'd0, "SCAN_CFG 2 to 0", CORE_READY, 1'b1, 1'b0);
    tap_dr(2, 64'd0, captured);
    if (captured[1:0] !== 2'd0) fail($sformatf("SCAN_CFG captured %b, expected 00", captured[1:0]));
    align_clk();
    scan_mode = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    wait_status(CORE_READY, 1'b1, 100, "core reset after capture", seen);
  endtask

  // TEST STAT_RESET
  // The first output beat changes on edge 9,216 of its sector. A core reset that enters on edge 9,217 comes
  // after that beat has left, so the sector must be counted. One that enters on edge 9,216 leaves no beat,
  // and the statistics must stay as they were. A timing of 0 asks only for a plausible TIMING that differs
  // from the one before.
  task automatic reset_at_output(input int id, input bit axi_edge, input int reset_edge, input logic [31:0] timing,
                                 inout stats_t stats);
    stats_t previous;
    string what;
    bit counted;
    int sos;
    int seen;
    previous = stats;
    counted = reset_edge == SECTOR_CYCLES + 1;
    next_edge(axi_edge, sos);
    expect_sector(id, sos, counted ? 1 : 0);
    send_beats(id, sos);
    wait_edge(sos + reset_edge - 2);
    pulse_rst_n(10);
    wait_status(CORE_READY, 1'b1, 100, "core reset", seen);
    read_stats(stats);
    what = $sformatf("%s, edge 9216 %s, core reset on edge %0d", NAMES[id], phase_name(axi_edge), reset_edge);
    $display("%s: %0d beat(s), SECTORS %0d, LAST %h, TIMING %h", what, counted ? 1 : 0, stats.sectors,
             stats.last, stats.timing);

    if (!counted) begin
      if (stats != previous)
        fail($sformatf("%s: statistics changed, SECTORS %0d, LAST %h, TIMING %h", what, stats.sectors,
                       stats.last, stats.timing));
      return;
    end
    if (stats.sectors !== previous.sectors + 1)
      fail($sformatf("%s: SECTORS %0d, expected %0d", what, stats.sectors, previous.sectors + 1));
    if (stats.fixed !== previous.fixed + 1)
      fail($sformatf("%s: FIXED %0d, expected %0d", what, stats.fixed, previous.fixed + 1));
    if (stats.dropped !== previous.dropped) fail($sformatf("%s: DROPPED %0d", what, stats.dropped));
    if (stats.last !== expected_last(id))
      fail($sformatf("%s: LAST %h, expected %h", what, stats.last, expected_last(id)));
    if (timing != 0 && stats.timing !== timing)
      fail($sformatf("%s: TIMING %h, expected %h", what, stats.timing, timing));
    if (timing == 0 && (stats.timing == previous.timing || stats.timing[15:0] == 0
                        || stats.timing[31:16] < stats.timing[15:0]))
      fail($sformatf("%s: TIMING %h after %h", what, stats.timing, previous.timing));
  endtask

  task automatic run_stat_reset();
    stats_t stats;
    logic [31:0] reference;
    int sos;
    load_tables();
    watching = 1'b1;

    // reference sector in full
    // Both scan_row3 sectors come right after a core reset, because TIMING was seen to differ for a sector
    // that follows a full one.
    next_edge(1'b1, sos);
    expect_sector(0, sos, OUT_BEATS);
    send_beats(0, sos);
    wait_edge(sos + SECTOR_CYCLES + OUT_BEATS + 8);
    read_stats(stats);
    reference = stats.timing;
    $display("%s in full: SECTORS %0d, LAST %h, TIMING %h", NAMES[0], stats.sectors, stats.last, reference);
    if (stats.sectors !== 1 || stats.fixed !== 1 || stats.dropped !== 0 || stats.last !== expected_last(0))
      fail($sformatf("%s in full: SECTORS %0d, FIXED %0d, DROPPED %0d, LAST %h, expected 1, 1, 0, %h", NAMES[0],
                     stats.sectors, stats.fixed, stats.dropped, stats.last, expected_last(0)));
    if (reference[15:0] == 0 || reference[31:16] < reference[15:0])
      fail($sformatf("%s in full: TIMING %h", NAMES[0], reference));

    // first beat out, then reset
    reset_at_output(7, 1'b0, SECTOR_CYCLES + 1, 0, stats);
    reset_at_output(0, 1'b1, SECTOR_CYCLES + 1, reference, stats);

    // reset before the first beat
    reset_at_output(7, 1'b1, SECTOR_CYCLES, 0, stats);
    reset_at_output(7, 1'b0, SECTOR_CYCLES, 0, stats);
  endtask

  // TEST DROP_RESET
  // A sector is accepted and loaded, rst_n falls just after edge F of that sector, and a second sin_sos is
  // sampled on edge F + offset. The core reset enters on edge F + 3, so a sin_sos on F + 1 or F + 2 is a
  // drop and must be counted, and one on F + 3 is ignored.
  task automatic drop_before_reset(input int offset, input bit axi_edge, input int increase);
    logic [31:0] dropped_before;
    logic [31:0] dropped_after;
    int start;
    int fall;
    axi_read(ADDR_DROPPED, dropped_before);
    next_edge(1'b1, start);
    send_beats(0, start);
    read_check(ADDR_STATUS, 32'h3, "STATUS with a sector in flight");
    fall = start + 3200;
    if (((fall + offset - start) % 2 == 0) != axi_edge) fall++;
    wait_edge(fall + 1);
    fork
      pulse_rst_n(12);
      send_beats(1, fall + offset, 3);
    join
    repeat (30) @(negedge clk);
    axi_read(ADDR_DROPPED, dropped_after);
    if (dropped_after - dropped_before !== increase)
      fail($sformatf("sin_sos on edge F+%0d %s: DROPPED went from %0d to %0d, expected %0d more",
                     offset, phase_name(axi_edge), dropped_before, dropped_after, increase));
    else
      $display("sin_sos on edge F+%0d %s (F = sector edge %0d), core reset on edge F+3: DROPPED %0d to %0d",
               offset, phase_name(axi_edge), fall - start, dropped_before, dropped_after);
  endtask

  task automatic run_drop_reset();
    load_tables();
    watching = 1'b1;
    drop_before_reset(2, 1'b1, 1);
    drop_before_reset(2, 1'b0, 1);
    drop_before_reset(1, 1'b1, 1);
    drop_before_reset(1, 1'b0, 1);
    drop_before_reset(3, 1'b1, 0);
  endtask

  // TEST DROP_BURST
  // Four sin_sos on consecutive edges during a sector, the first of them lead edges before the core enters
  // reset on edge E, so rst_n falls just after E-3. Every one sampled before E is a drop and must be counted,
  // also while the counts of the ones before it are still queued.
  task automatic drop_burst(input int lead, input bit axi_edge, input int increase, output bit bad);
    logic [31:0] dropped_before;
    logic [31:0] dropped_after;
    string last;
    string verdict;
    int start;
    int fall;
    axi_read(ADDR_DROPPED, dropped_before);
    next_edge(1'b1, start);
    send_beats(0, start);
    read_check(ADDR_STATUS, 32'h3, "STATUS with a sector in flight");
    fall = start + 3200;
    if (((fall + 3 - start) % 2 == 0) != axi_edge) fall++;
    fork
      begin
        wait_edge(fall + 1);
        pulse_rst_n(12);
      end
      begin
        wait_edge(fall + 3 - lead);
        repeat (4) begin
          sin_valid = 1'b1;
          sin_sos = 1'b1;
          sin_data = in_mem[SECTOR_BEATS];
          @(negedge clk);
        end
        sin_valid = 1'b0;
        sin_sos = 1'b0;
        sin_data = '0;
      end
    join
    repeat (30) @(negedge clk);
    axi_read(ADDR_DROPPED, dropped_after);
    bad = dropped_after - dropped_before !== increase;
    last = lead == 3 ? "E" : $sformatf("E-%0d", lead - 3);
    verdict = "";
    if (bad) verdict = ", WRONG";
    $display("sin_sos on edges E-%0d to %s, E (sector edge %0d) %s: DROPPED %0d to %0d, expected %0d more%s",
             lead, last, fall + 3 - start, phase_name(axi_edge), dropped_before, dropped_after, increase, verdict);
  endtask

  // The failures are raised after the last sub-case, because a simulator that stops at the first error would
  // otherwise hide the figures of the others.
  task automatic run_drop_burst();
    bit bad;
    int wrong;
    load_tables();
    watching = 1'b1;
    wrong = 0;
    for (int lead = 3; lead <= 5; lead++) begin
      for (int phase = 1; phase >= 0; phase--) begin
        drop_burst(lead, phase == 1, lead == 3 ? 3 : 4, bad);
        if (bad) wrong++;
      end
    end
    if (wrong > 0) fail($sformatf("DROPPED wrong in %0d of 6 bursts before a core reset", wrong));
  endtask

  // FAULT RESULT
  // Every reliability bank fails in the read of element 1, and select 0 shows bank 0.
  function automatic bit fault_result(output logic [42:0] expected);
    int fault_address;
    int fault_bit;
    expected = '0;
    if (!$value$plusargs("ppu_fault_rel=%d", fault_address)) fault_address = -1;
    if (!$value$plusargs("ppu_fault_bit=%d", fault_bit)) fault_bit = -1;
    if (fault_address < 0 || fault_address > 255 || fault_bit < 0 || fault_bit > 63) begin
      fail($sformatf("%s needs +ppu_fault_rel and +ppu_fault_bit", test_name));
      return 1'b0;
    end
    expected = {6'(fault_bit), 3'd1, 8'(fault_address), 1'b1, 23'h000FFF, 1'b0, 1'b1};
    return 1'b1;
  endfunction

  // TEST MBIST_RESET
  // tap_tck is held low in Select-DR-Scan through a core reset, and MBIST_STATUS is captured on the second
  // rising edge after it runs again, before the clear can have crossed into tap_tck. The capture must be a
  // status that existed, either all 0 or the whole earlier result.
  task automatic run_mbist_reset(input bit fault);
    logic [42:0] result;
    logic [42:0] status;
    logic [42:0] expected;
    logic [63:0] captured;
    int seen;
    int fall;
    bit tdo;
    expected = 43'h3;
    if (fault && !fault_result(expected)) return;
    tap_logic_reset();
    scan_mbist_en = 1'b1;
    tap_ir(IR_MBIST_CTRL);
    mbist_ctrl_write(0, 1'b0);
    mbist_ctrl_write(0, 1'b1);
    wait_status(MBIST, 1'b1, 400, "memory test start", seen);
    wait_status(MBIST, 1'b0, MBIST_MAX_CYCLES + 400, "memory test end", seen);
    tap_ir(IR_MBIST_STATUS);
    mbist_status_read(result);
    if (result !== expected) fail($sformatf("MBIST_STATUS %h after the test, expected %h", result, expected));
    else $display("memory test ended at edge %0d, MBIST_STATUS %h", seen, result);

    // held in Select-DR-Scan through the reset
    tap_step(1'b1, 1'b0, tdo);
    tck_hold();
    align_clk();
    fall = cyc;
    pulse_rst_n(11);
    wait_edge(fall + 50);
    tck_release(1'b0);
    tap_dr_shift(MBIST_STATUS_BITS, '0, captured);
    tap_step(1'b0, 1'b0, tdo);
    status = captured[42:0];
    if (status !== '0 && status !== result)
      fail($sformatf("MBIST_STATUS captured %h on edge %0d after rst_n fell, neither 0 nor %h",
                     status, capture_edge - fall, result));
    else
      $display("rst_n low for 11 cycles, Capture-DR entered 50 edges after it fell: MBIST_STATUS %h", status);

    mbist_status_read(status);
    if (status !== '0) fail($sformatf("MBIST_STATUS %h well after the reset, expected 0", status));
    else $display("MBIST_STATUS %h captured %0d edges after rst_n fell", status, capture_edge - fall);
    tap_ir(IR_MBIST_CTRL);
    mbist_ctrl_write(0, 1'b0);
    scan_mbist_en = 1'b0;
  endtask

  // TEST MBIST_QUEUE
  // A start written while the memory test runs is kept and runs a second test after the first. MBIST_STATUS
  // read during the second test is all 0, as done is 0 then.
  task automatic run_mbist_queue();
    logic [42:0] status;
    int start;
    int seen;
    tap_logic_reset();
    scan_mbist_en = 1'b1;
    tap_ir(IR_MBIST_CTRL);
    mbist_ctrl_write(0, 1'b0);
    mbist_ctrl_write(0, 1'b1);
    wait_status(MBIST, 1'b1, 400, "first memory test start", start);

    // second request
    wait_edge(start + 2200);
    mbist_ctrl_write(0, 1'b0);
    mbist_ctrl_write(0, 1'b1);
    $display("second start written %0d cycles after the first", cyc - start);
    read_check(ADDR_STATUS, 32'h5, "STATUS after the second start");

    wait_edge(start + 6000);
    read_check(ADDR_STATUS, 32'h5, "STATUS after the first test");
    tap_ir(IR_MBIST_STATUS);
    mbist_status_read(status);
    read_check(ADDR_STATUS, 32'h5, "STATUS after the MBIST_STATUS capture");
    if (status !== '0)
      fail($sformatf("MBIST_STATUS %h captured %0d cycles after the first start, during the second test",
                     status, capture_edge - start));
    else
      $display("MBIST_STATUS %h captured %0d cycles after the first start, during the second test",
               status, capture_edge - start);

    wait_status(MBIST, 1'b0, 2 * MBIST_MAX_CYCLES, "second memory test end", seen);
    if (seen - start < 2 * MBIST_MIN_CYCLES || seen - start > 2 * MBIST_MAX_CYCLES)
      fail($sformatf("STATUS.MBIST fell %0d cycles after the first start", seen - start));
    mbist_status_read(status);
    if (status !== 43'h3) fail($sformatf("MBIST_STATUS %h after the second test, expected 3", status));
    else $display("second test ended %0d cycles after the first start, MBIST_STATUS %h", seen - start, status);
    tap_ir(IR_MBIST_CTRL);
    mbist_ctrl_write(0, 1'b0);
    scan_mbist_en = 1'b0;
  endtask

  // TEST MBIST_DONE_RACE
  // tap_tck stops low in Run-Test/Idle while a failing test runs, so the TAP's done synchronizer still holds
  // 0 when the test ends. tap_tck then runs again to a capture on its third rising edge, and scan_mbist_en
  // is low on the first two clk edges after rising edge 1 (Select-DR-Scan), or edge 2 (Capture-DR) when
  // late is set. Its rise is a new start while MBIST_CTRL.start is 1. At that point the first stage of the
  // synchronizer holds done and the second does not yet, or both do. The capture must be the whole
  // earlier result or 0.
  task automatic run_mbist_done_race(input bit late);
    logic [42:0] expected;
    logic [42:0] status;
    logic [63:0] captured;
    int release_edge;
    int low_edge;
    int start;
    int rise;
    int seen;
    bit tdo;
    if (!fault_result(expected)) return;
    tap_logic_reset();
    scan_mbist_en = 1'b1;
    tap_ir(IR_MBIST_CTRL);
    mbist_ctrl_write(0, 1'b0);
    mbist_ctrl_write(0, 1'b1);

    // tap_tck held in Run-Test/Idle
    tap_ir(IR_MBIST_STATUS);
    tck_hold();
    wait_status(MBIST, 1'b1, 400, "memory test start", seen);
    wait_status(MBIST, 1'b0, MBIST_MAX_CYCLES + 400, "memory test end", seen);

    // new start after rising edge 1 or 2
    // tap_tck is released on a falling clk edge, so that its next rising edges stay clear of the rising
    // clk edges and the first clk edge after each is unambiguous.
    align_clk();
    release_edge = cyc;
    tck_release(1'b1);
    if (late) tap_step(1'b0, 1'b0, tdo);
    low_edge = cyc;
    scan_mbist_en = 1'b0;
    wait_edge(low_edge + 2);
    scan_mbist_en = 1'b1;
    start = low_edge + 2;

    // capture on rising edge 3
    fork
      wait_status(MBIST, 1'b1, 400, "second memory test start", rise);
      begin
        if (!late) tap_step(1'b0, 1'b0, tdo);
        tap_dr_shift(MBIST_STATUS_BITS, '0, captured);
        tap_step(1'b0, 1'b0, tdo);
      end
    join
    status = captured[42:0];
    $display("tap_tck rising edge 1 before clk edge %0d, scan_mbist_en low on clk edges %0d and %0d, high again on %0d, capture on rising edge 3 before clk edge %0d: MBIST_STATUS %h",
             release_edge, low_edge, low_edge + 1, start, capture_edge, status);
    $display("STATUS.MBIST read 1 %0d cycles after the new start", rise - start);
    if (status !== '0 && status !== expected)
      fail($sformatf("MBIST_STATUS captured %h with the new start after rising edge %0d, neither 0 nor %h", status,
                     late ? 2 : 1, expected));

    // result of the new test
    wait_status(MBIST, 1'b0, MBIST_MAX_CYCLES + 400, "second memory test end", seen);
    mbist_status_read(status);
    if (status !== expected)
      fail($sformatf("MBIST_STATUS %h after the second test, expected %h", status, expected));
    else
      $display("second test ended %0d cycles after the new start, MBIST_STATUS %h", seen - start, status);
    tap_ir(IR_MBIST_CTRL);
    mbist_ctrl_write(0, 1'b0);
    scan_mbist_en = 1'b0;
  endtask

  // MAIN
  initial begin : main
    int start;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    case (test_name)
      "scan_list": watchdog_cycles = 90000;
      "stat_reset": watchdog_cycles = 80000;
      default: watchdog_cycles = 50000;
    endcase
    load_cases();
    if (test_name == "scan_list") begin
      if (errors == 0) begin
        power_on();
        checking = 1'b1;
        load_tables();
        fork
          for (int id = 0; id < CASES; id++) begin
            if (id > 0) while (cyc < sos_edge[id - 1] + SECTOR_CYCLES - 1) @(negedge clk);
            send_sector(id);
          end
          for (int id = 0; id < CASES; id++) begin
            while (sos_count <= id) @(negedge clk);
            check_last(id);
          end
        join
        while (out_head < CASES) @(negedge clk);
      end
      repeat (20) @(negedge clk);
      $display("scan test: %0d cycles, %0d sectors checked, %0d errors", cyc, out_head, errors);
    end else begin
      if (errors == 0) begin
        power_on();
        case (test_name)
          "tap_update": run_tap_update();
          "stat_reset": run_stat_reset();
          "drop_reset": run_drop_reset();
          "drop_burst": run_drop_burst();
          "mbist_reset": run_mbist_reset(1'b0);
          "mbist_reset_fault": run_mbist_reset(1'b1);
          "mbist_queue": run_mbist_queue();
          "mbist_done_race": run_mbist_done_race(1'b0);
          "mbist_done_race_late": run_mbist_done_race(1'b1);
          default: fail($sformatf("unknown test %s", test_name));
        endcase
      end
      repeat (20) @(negedge clk);
      $display("test %s: %0d cycles, %0d errors", test_name, cyc, errors);
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
