`timescale 1ns / 1ps

module ppu_scan_tb;
  import ppu_pkg::*;

  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_LAST   = 12'h014;
  localparam logic [11:0] ADDR_COLUMN = 12'h400;
  localparam logic [11:0] ADDR_ROW    = 12'h800;
  localparam logic [1:0] OKAY = 2'd0;
  localparam int AXI_TIMEOUT = 400;   // axi_clk cycles
  localparam int RELEASE_EDGES = 4;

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
    end
  end

  initial begin
    #3.217;
    forever begin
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
    checking = 1'b1;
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

  // MAIN
  initial begin : main
    int start;
    void'($value$plusargs("cases=%s", case_dir));
    load_cases();
    if (errors == 0) begin
      power_on();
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
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
