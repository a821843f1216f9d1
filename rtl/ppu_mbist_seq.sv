// Memory test sequencer: starts the macro controllers in two groups and collects the result.
module ppu_mbist_seq import ppu_pkg::*; (
  input  logic              clk,
  input  logic              reset,
  input  logic              start,
  input  logic              core_idle,
  output logic              mbist_active,
  output logic [MACROS-1:0] macro_start,
  input  logic [MACROS-1:0] macro_done,
  input  logic [MACROS-1:0] macro_fail,
  input  logic              done_shown,     // the TAP's done synchronizer output, back in clk
  output logic              done,
  output logic              pass
);

  // GROUPS
  // Reliability banks 0 to 5 and the syndrome banks, then reliability banks 6 to 11 and the tables.
  localparam logic [MACROS-1:0] FIRST_GROUP = 23'h0FF03F;
  localparam logic [MACROS-1:0] SECOND_GROUP = 23'h700FC0;

  typedef enum logic [1:0] {
    IDLE,
    FIRST,
    SECOND
  } phase_t;

  phase_t     phase;
  logic [1:0] settled;
  logic       start_seen;
  logic       pending;
  logic [1:0] request_wait;
  logic       launching;
  logic       first_done;
  logic       second_done;

  assign first_done = &(macro_done | ~FIRST_GROUP);
  assign second_done = &(macro_done | ~SECOND_GROUP);

  // SEQUENCE
  // The start synchronizer reads 0 for two cycles after a reset. Its level is taken as already
  // seen until then, so that a start held high across a reset does not run the test again.
  // The controllers clear their done flags one cycle after the start pulse, so the pulse cycle
  // itself is never taken as the end of a group.
  // The TAP reads pass and the controllers' fail flags and error latches as held data, and takes done
  // only once its synchronizer has held it for a whole tck cycle. A reset or a request therefore
  // clears done alone. A launch clears the results, so it waits until done_shown reads 0 from a sample
  // taken after done fell, from the third cycle after the request on. The TAP can then no longer take
  // the old done, even from a tck edge just before the request.
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= IDLE;
      settled <= '0;
      start_seen <= 1'b1;
      pending <= 1'b0;
      request_wait <= '0;
      launching <= 1'b0;
      macro_start <= '0;
      mbist_active <= 1'b0;
      done <= 1'b0;
    end else begin
      settled <= {settled[0], 1'b1};
      start_seen <= start | ~settled[1];
      launching <= 1'b0;
      macro_start <= '0;
      if (request_wait != 2'd0) begin
        request_wait <= request_wait - 2'd1;
      end

      case (phase)
        IDLE: begin
          if (pending && core_idle && !done_shown && request_wait == 2'd0) begin
            phase <= FIRST;
            pending <= 1'b0;
            launching <= 1'b1;
            macro_start <= FIRST_GROUP;
            mbist_active <= 1'b1;
          end
        end
        FIRST: begin
          if (!launching && first_done) begin
            phase <= SECOND;
            launching <= 1'b1;
            macro_start <= SECOND_GROUP;
          end
        end
        SECOND: begin
          // A request taken while the test ran keeps done low for the test that follows.
          if (!launching && second_done) begin
            phase <= IDLE;
            mbist_active <= 1'b0;
            done <= !pending;
            pass <= ~|macro_fail;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase

      // A new request clears done and waits for the core to go idle.
      if (start && !start_seen) begin
        pending <= 1'b1;
        request_wait <= 2'd2;
        done <= 1'b0;
      end
    end
  end

endmodule
