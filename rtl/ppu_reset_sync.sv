// Reset synchronizer with asynchronous assertion, synchronous release, two retiming stages and a scan
// bypass.
module ppu_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_mode,
  input  logic hold_released,
  output logic reset,
  output logic reset_retimed, // the retiming output without the scan bypass
  output logic reset_early    // for the design's assertions: high from the port's fall to the release
);

  logic first_stage;
  logic second_stage;
  logic retime_first;
  logic retime_second;

  // SYNCHRONIZER
  // The only flops with an asynchronous set. Their output changes at any time on assertion.
  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      first_stage <= 1'b1;
      second_stage <= 1'b1;
    end else begin
      first_stage <= 1'b0;
      second_stage <= first_stage;
    end
  end

  // RETIMING
  // Two flops without an asynchronous clear take the synchronizer's output to the clock, so that
  // assertion as well as release reaches the domain's logic, its clock gates and the other domain's
  // decisions on a clock edge. Assertion therefore takes effect on the third edge after the reset port
  // falls, and release two edges after the synchronizer releases.
  always_ff @(posedge clk) begin
    retime_first <= second_stage;
    retime_second <= retime_first;
  end

  // SCAN BYPASS
  // In scan the flops are bypassed so that the tester controls the reset directly.
  assign reset = scan_mode ? (~reset_n_in & ~hold_released) : retime_second;
  assign reset_retimed = retime_second;

  // The assertions are off from the moment the port falls, since the registers may hold power-up values
  // until the retimed reset arrives. No logic reads this output.
  assign reset_early = scan_mode ? reset : (second_stage | retime_first | retime_second);

endmodule
