// Behavioural model of the 32x46 register file macro with one read and one masked write port.
// The macro gives no read data when both ports take one word on the same edge, so the model returns
// unknown data then. ppu_mem_syn asserts that this never happens once the core has been reset.
module fakeregfile_32x46 (
  output reg [45:0] rdata_out,
  input      [4:0]  raddr_in,
  input             ren_in,
  input      [45:0] wdata_in,
  input      [4:0]  waddr_in,
  input             wen_in,
  input      [45:0] wmask_in,
  input             rclk,
  input             wclk
);

  reg [45:0] mem [0:31];

  // READ PORT
  // Both port clocks come from one clock through their own gates, and a gate passes an edge exactly
  // when its port is enabled, so an enabled write at a read edge is a write on the same edge.
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= {46{1'bx}};
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end
  end

endmodule
