// Syndrome bank: a 32x46 two-port macro with its memory test and clock gates.
module ppu_mem_syn (
  input  logic        clk,
  input  logic        reset,
  input  logic        reset_early,   // for the assertion only
  input  logic        gate_test,
  input  logic        rd_en,
  input  logic [4:0]  rd_addr,
  output logic [15:0] rd_data,
  input  logic        wr_en,
  input  logic [4:0]  wr_addr,
  input  logic [15:0] wr_data,
  input  logic [15:0] wr_mask,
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
  logic [4:0]  test_addr;
  logic        test_read;
  logic        test_write;
  logic        test_fill;

  logic        read_clk;
  logic        read_enable;
  logic [4:0]  read_addr;
  logic [45:0] read_data;
  logic        write_clk;
  logic        write_enable;
  logic [4:0]  write_addr;
  logic [45:0] write_data;
  logic [45:0] write_mask;

  // MEMORY TEST
  ppu_mbist_ctrl #(
    .DEPTH(32),
    .WIDTH(46),
    .TWO_PORT(1'b1)
  ) u_mbist (
    .clk(clk),
    .reset(reset),
    .start(bist_start & bist_enable),
    .busy(bist_busy),
    .done(bist_done),
    .fail(bist_fail),
    .test_addr(test_addr),
    .test_enable(test_read),
    .test_write(test_write),
    .test_fill(test_fill),
    .read_data(read_data),
    .err_addr(bist_err_addr),
    .err_element(bist_err_element),
    .err_bit(bist_err_bit)
  );

  // TEST MULTIPLEXER
  // Functional writes keep bits 45:16 masked off, and the memory test writes all 46 bits.
  assign test_select = bist_busy & bist_enable;
  assign read_enable = test_select ? test_read : rd_en;
  assign read_addr = test_select ? test_addr : rd_addr;
  assign write_enable = test_select ? test_write : wr_en;
  assign write_addr = test_select ? test_addr : wr_addr;
  assign write_data = test_select ? {46{test_fill}} : {30'b0, wr_data};
  assign write_mask = test_select ? {46{1'b1}} : {30'b0, wr_mask};
  assign rd_data = read_data[15:0];

  // The macro gives no read data when both ports take one word on one edge.
  assert property (@(posedge clk) disable iff (reset_early)
      !(read_enable && write_enable && read_addr == write_addr))
    else $error("syndrome bank read and write of word %0d on one edge", read_addr);

  // CLOCK GATES
  ppu_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_enable),
    .reset(reset),
    .test_enable(gate_test),
    .gated_clk(read_clk)
  );

  ppu_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_enable),
    .reset(reset),
    .test_enable(gate_test),
    .gated_clk(write_clk)
  );

  // MACRO
  fakeregfile_32x46 u_ram (
    .rclk(read_clk),
    .ren_in(read_enable),
    .raddr_in(read_addr),
    .rdata_out(read_data),
    .wclk(write_clk),
    .wen_in(write_enable),
    .waddr_in(write_addr),
    .wdata_in(write_data),
    .wmask_in(write_mask)
  );

endmodule
