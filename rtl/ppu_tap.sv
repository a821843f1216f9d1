// IEEE 1149.1 test access port with the memory test and scan configuration registers.
module ppu_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        mbist_start,
  output logic [4:0]  mbist_select,
  output logic [1:0]  scan_cfg,
  input  logic [42:0] mbist_status
);

  // STATES
  typedef enum logic [3:0] {
    EXIT2_DR         = 4'h0,
    EXIT1_DR         = 4'h1,
    SHIFT_DR         = 4'h2,
    PAUSE_DR         = 4'h3,
    SELECT_IR_SCAN   = 4'h4,
    UPDATE_DR        = 4'h5,
    CAPTURE_DR       = 4'h6,
    SELECT_DR_SCAN   = 4'h7,
    EXIT2_IR         = 4'h8,
    EXIT1_IR         = 4'h9,
    SHIFT_IR         = 4'hA,
    PAUSE_IR         = 4'hB,
    RUN_TEST_IDLE    = 4'hC,
    UPDATE_IR        = 4'hD,
    CAPTURE_IR       = 4'hE,
    TEST_LOGIC_RESET = 4'hF
  } tap_state_t;

  // INSTRUCTIONS
  localparam logic [3:0] IDCODE       = 4'b0001;
  localparam logic [3:0] MBIST_CTRL   = 4'b1000;
  localparam logic [3:0] MBIST_STATUS = 4'b1001;
  localparam logic [3:0] SCAN_CFG     = 4'b1010;

  localparam logic [31:0] IDCODE_VALUE = 32'h10A1_1001;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  instruction;
  logic [3:0]  ir_shift;
  logic [42:0] dr_shift;
  logic [5:0]  mbist_ctrl;
  logic [1:0]  scan_cfg_reg;

  // STATE MACHINE
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= 4'b0001;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // The instruction and the two update registers change on the falling edge of tck in their update state,
  // as IEEE 1149.1 asks, so that a new value acts while tck is held low there.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // DATA REGISTER SHIFT
  // One shift register serves every data register, and TDI enters at the top bit of the selected length.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IDCODE:       dr_shift <= {11'b0, IDCODE_VALUE};
        MBIST_CTRL:   dr_shift <= {37'b0, mbist_ctrl};
        MBIST_STATUS: dr_shift <= mbist_status;
        SCAN_CFG:     dr_shift <= {41'b0, scan_cfg_reg};
        default:      dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IDCODE:       dr_shift <= {11'b0, tdi, dr_shift[31:1]};
        MBIST_CTRL:   dr_shift <= {37'b0, tdi, dr_shift[5:1]};
        MBIST_STATUS: dr_shift <= {tdi, dr_shift[42:1]};
        SCAN_CFG:     dr_shift <= {41'b0, tdi, dr_shift[1]};
        default:      dr_shift <= {42'b0, tdi};
      endcase
    end
  end

  // UPDATE
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_ctrl <= '0;
    end else if (state == UPDATE_DR && instruction == MBIST_CTRL) begin
      mbist_ctrl <= dr_shift[5:0];
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      scan_cfg_reg <= '0;
    end else if (state == UPDATE_DR && instruction == SCAN_CFG) begin
      scan_cfg_reg <= dr_shift[1:0];
    end
  end

  assign mbist_start = mbist_ctrl[0];
  assign mbist_select = mbist_ctrl[5:1];
  assign scan_cfg = scan_cfg_reg;

  // TDO
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
