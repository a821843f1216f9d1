// March C- controller for one macro, with its first-failure latch.
module ppu_mbist_ctrl #(
  parameter int DEPTH = 256,
  parameter int WIDTH = 64,
  parameter bit TWO_PORT = 1'b0,
  localparam int ADDR_BITS = $clog2(DEPTH)
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 start,
  output logic                 busy,
  output logic                 done,
  output logic                 fail,
  output logic [ADDR_BITS-1:0] test_addr,
  output logic                 test_enable,   // chip enable, or read enable of a two-port macro
  output logic                 test_write,
  output logic                 test_fill,     // value of every written bit
  input  logic [WIDTH-1:0]     read_data,
  output logic [7:0]           err_addr,
  output logic [2:0]           err_element,
  output logic [5:0]           err_bit
);

  localparam logic [ADDR_BITS-1:0] LAST_ADDR = ADDR_BITS'(DEPTH - 1);
  localparam int SPAN = 64;

  logic [2:0]           element;
  logic [ADDR_BITS-1:0] address;
  logic                 read_cycle;
  logic                 write_cycle;

  logic [2:0]           next_element;
  logic [ADDR_BITS-1:0] next_address;
  logic                 next_read;
  logic                 next_write;
  logic                 last_read;
  logic                 descending;
  logic                 next_descending;
  logic                 at_end;

  logic                 check_1;
  logic [ADDR_BITS-1:0] check_addr_1;
  logic [2:0]           check_element_1;
  logic                 check_2;
  logic [ADDR_BITS-1:0] check_addr_2;
  logic [2:0]           check_element_2;
  logic                 finish_1;
  logic                 finish_2;

  logic [WIDTH-1:0]     difference;
  logic                 any_mismatch;
  logic [5:0]           lowest;

  // MARCH SEQUENCE
  // Elements 0 to 5 are w0, r0 w1, r1 w0, r0 w1 (down), r1 w0 (down), r0. Element 0 and 5 run upwards.
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign next_descending = (element == 3'd2) | (element == 3'd3);
  assign at_end = descending ? (address == '0) : (address == LAST_ADDR);

  always_comb begin
    next_element = element;
    next_address = address;
    next_read = 1'b0;
    next_write = 1'b0;
    last_read = 1'b0;
    if (write_cycle) begin
      if (at_end) begin
        next_element = element + 3'd1;
        next_address = next_descending ? LAST_ADDR : '0;
        next_read = 1'b1;
      end else begin
        next_address = descending ? address - 1'b1 : address + 1'b1;
        next_read = (element != 3'd0);
        next_write = (element == 3'd0);
      end
    end else if (read_cycle) begin
      if (element != 3'd5) begin
        next_write = 1'b1;
      end else if (at_end) begin
        last_read = 1'b1;
      end else begin
        next_address = address + 1'b1;
        next_read = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      element <= '0;
      address <= '0;
      read_cycle <= 1'b0;
      write_cycle <= 1'b0;
      test_enable <= 1'b0;
      busy <= 1'b0;
    end else if (start) begin
      element <= '0;
      address <= '0;
      read_cycle <= 1'b0;
      write_cycle <= 1'b1;
      test_enable <= !TWO_PORT;
      busy <= 1'b1;
    end else begin
      element <= next_element;
      address <= next_address;
      read_cycle <= next_read;
      write_cycle <= next_write;
      test_enable <= TWO_PORT ? next_read : (next_read | next_write);
      if (finish_2) begin
        busy <= 1'b0;
      end
    end
  end

  assign test_addr = address;
  assign test_write = write_cycle;
  assign test_fill = element[0];

  // COMPARE PIPELINE
  // The macro registers its read data, so a read issued in cycle A gives its data in A+1. It is compared
  // there straight from the macro pins, and each group's lowest failing bit is registered at the end of
  // A+1; the groups are chosen and the error latch is set in A+2. The data is not registered first, so
  // that the compare stands at the pins instead of a wide register that the channel has no room for.
  always_ff @(posedge clk) begin
    if (reset || start) begin
      check_1 <= 1'b0;
      check_2 <= 1'b0;
      finish_1 <= 1'b0;
      finish_2 <= 1'b0;
    end else begin
      check_1 <= read_cycle;
      check_2 <= check_1;
      finish_1 <= last_read;
      finish_2 <= finish_1;
    end
  end

  always_ff @(posedge clk) begin
    check_addr_1 <= address;
    check_addr_2 <= check_addr_1;
    check_element_1 <= element;
    check_element_2 <= check_element_1;
  end

  // Reads of elements 2 and 4 expect ones, the others zeros.
  assign difference = read_data ^ {WIDTH{~check_element_1[0]}};

  // LOWEST FAILING BIT
  // The encoder is split at the mismatch register: each group of eight bits finds its lowest failing bit
  // before the register (three levels of 2:1 choices), and the groups are chosen after it (three more).
  localparam int GROUPS = SPAN / 8;

  logic [SPAN-1:0]              difference_wide;
  logic [GROUPS-1:0]            group_fail;
  logic [GROUPS-1:0][2:0]       group_lowest;
  logic [GROUPS-1:0]            mismatch_group;
  logic [GROUPS-1:0][2:0]       mismatch_lowest;

  assign difference_wide = SPAN'(difference);

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [7:0]      node_valid;
      logic [7:0][2:0] node_index;
      node_valid = difference_wide[8 * g +: 8];
      node_index = '0;
      for (int level = 0; level < 3; level++) begin
        for (int node = 0; node < 4; node++) begin
          if (node < (8 >> (level + 1))) begin
            if (node_valid[2 * node]) begin
              node_index[node] = node_index[2 * node];
            end else begin
              node_index[node] = node_index[2 * node + 1] | 3'(1 << level);
            end
            node_valid[node] = node_valid[2 * node] | node_valid[2 * node + 1];
          end
        end
      end
      group_fail[g] = node_valid[0];
      group_lowest[g] = node_index[0];
    end
  end

  always_ff @(posedge clk) begin
    mismatch_group <= group_fail;
    mismatch_lowest <= group_lowest;
  end

  always_comb begin
    logic [GROUPS-1:0]      node_valid;
    logic [GROUPS-1:0][5:0] node_index;
    node_valid = mismatch_group;
    for (int g = 0; g < GROUPS; g++) begin
      node_index[g] = {3'(g), mismatch_lowest[g]};
    end
    for (int level = 0; level < 3; level++) begin
      for (int node = 0; node < GROUPS / 2; node++) begin
        if (node < (GROUPS >> (level + 1))) begin
          if (!node_valid[2 * node]) begin
            node_index[node] = node_index[2 * node + 1];
          end else begin
            node_index[node] = node_index[2 * node];
          end
          node_valid[node] = node_valid[2 * node] | node_valid[2 * node + 1];
        end
      end
    end
    lowest = node_index[0];
    any_mismatch = node_valid[0];
  end

  // ERROR LATCH
  // The latch is cleared by the start alone. A reset leaves it as it was, because the TAP may still
  // read it under a done that has not yet fallen in its own domain.
  always_ff @(posedge clk) begin
    if (start) begin
      fail <= 1'b0;
      err_addr <= '0;
      err_element <= '0;
      err_bit <= '0;
    end else if (check_2 && any_mismatch && !fail) begin
      fail <= 1'b1;
      err_addr <= 8'(check_addr_2);
      err_element <= check_element_2;
      err_bit <= lowest;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || start) begin
      done <= 1'b0;
    end else if (finish_2) begin
      done <= 1'b1;
    end
  end

endmodule
