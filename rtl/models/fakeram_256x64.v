// Behavioural model of the 256x64 single-port SRAM macro, with an optional read fault.
module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [63:0] mem [0:255];

  // FAULT INJECTION
  // +ppu_fault_rel=ADDR and +ppu_fault_bit=BIT make every read of ADDR return BIT as 1.
  reg        fault_on;
  reg [7:0]  fault_addr;
  reg [5:0]  fault_bit;
  wire [63:0] fault_mask;

  initial begin
    fault_addr = 8'd0;
    fault_bit = 6'd0;
    fault_on = $value$plusargs("ppu_fault_rel=%d", fault_addr);
    if (!$value$plusargs("ppu_fault_bit=%d", fault_bit)) begin
      fault_bit = 6'd0;
    end
  end

  assign fault_mask = (fault_on && addr_in == fault_addr) ? (64'd1 << fault_bit) : 64'd0;

  // ACCESS
  // An enabled write also returns the old word, so read data follows every enabled edge.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in] | fault_mask;
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
