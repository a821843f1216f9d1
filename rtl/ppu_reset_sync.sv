// Reset synchronizer with asynchronous assertion, synchronous release and a scan bypass.
module ppu_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_mode,
  input  logic hold_released,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      first_stage <= 1'b1;
      second_stage <= 1'b1;
    end else begin
      first_stage <= 1'b0;
      second_stage <= first_stage;
    end
  end

  // SCAN BYPASS
  // In scan the flops are bypassed so that the tester controls the reset directly.
  assign reset = scan_mode ? (~reset_n_in & ~hold_released) : second_stage;

endmodule
