// Row table or flip log: a 256x32 macro with its memory test and clock gate.
module ppu_mem_row (
  input  logic        clk,
  input  logic        reset,
  input  logic        gate_test,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  input  logic        bist_enable,
  input  logic        bist_start,
  output logic        bist_busy,
  output logic        bist_done,
  output logic        bist_fail,
  output logic [7:0]  bist_err_addr,
  output logic [2:0]  bist_err_element,
  output logic [5:0]  bist_err_bit
);

  logic        test_select;
  logic [7:0]  test_addr;
  logic        test_enable;
  logic        test_write;
  logic        test_fill;

  logic        ram_clk;
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_addr;
  logic [31:0] ram_wdata;

  // MEMORY TEST
  ppu_mbist_ctrl #(
    .DEPTH(256),
    .WIDTH(32),
    .TWO_PORT(1'b0)
  ) u_mbist (
    .clk(clk),
    .reset(reset),
    .start(bist_start & bist_enable),
    .busy(bist_busy),
    .done(bist_done),
    .fail(bist_fail),
    .test_addr(test_addr),
    .test_enable(test_enable),
    .test_write(test_write),
    .test_fill(test_fill),
    .read_data(rdata),
    .err_addr(bist_err_addr),
    .err_element(bist_err_element),
    .err_bit(bist_err_bit)
  );

  // TEST MULTIPLEXER
  assign test_select = bist_busy & bist_enable;
  assign ram_enable = test_select ? test_enable : en;
  assign ram_write = test_select ? test_write : we;
  assign ram_addr = test_select ? test_addr : addr;
  assign ram_wdata = test_select ? {32{test_fill}} : wdata;

  // CLOCK GATE
  ppu_clock_gate u_clock_gate (
    .clk(clk),
    .enable(ram_enable),
    .reset(reset),
    .test_enable(gate_test),
    .gated_clk(ram_clk)
  );

  // MACRO
  fakeram7_256x32 u_ram (
    .clk(ram_clk),
    .ce_in(ram_enable),
    .we_in(ram_write),
    .addr_in(ram_addr),
    .wd_in(ram_wdata),
    .rd_out(rdata)
  );

endmodule
