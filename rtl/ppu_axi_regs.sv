// AXI4-Lite slave with the status, statistics, control and table access registers.
module ppu_axi_regs import ppu_pkg::*; (
  input  logic        axi_clk,
  input  logic        reset,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axi_awaddr,     // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axi_araddr,     // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  input  logic        core_reset,
  input  logic        core_busy,
  input  logic        mbist_active,

  output logic        table_req,
  output logic        table_write,
  output logic        table_row,
  output logic [7:0]  table_addr,
  output logic [63:0] table_wdata,
  input  logic        table_ack,
  input  logic        table_err,
  input  logic [63:0] table_rdata,

  input  logic        stat_valid,
  input  logic        stat_fixed,
  input  logic [12:0] stat_unsat,
  input  logic [11:0] stat_trials,
  input  logic [15:0] stat_trial_start,
  input  logic [15:0] stat_trial_end,
  input  logic [1:0]  stat_drop,            // drops to add on this edge

  output logic        ctrl_bypass
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [31:0] ID_VALUE = {16'h5050, 8'h01, 8'(LANES)};

  // ADDRESS CLASSES
  typedef enum logic [2:0] {
    TARGET_NONE,
    TARGET_REGISTER,
    TARGET_CONTROL,
    TARGET_COLUMN_LOW,
    TARGET_COLUMN_HIGH,
    TARGET_ROW
  } target_t;

  function automatic target_t decode(input logic [11:2] address);
    if (address[11:10] == 2'b10) begin
      decode = TARGET_ROW;
    end else if (address[11:10] == 2'b01) begin
      decode = address[2] ? TARGET_COLUMN_HIGH : TARGET_COLUMN_LOW;
    end else if (address[11:5] == 7'b0 && address[4:2] != 3'b111) begin
      decode = TARGET_REGISTER;
    end else if (address[11:5] == 7'b0) begin
      decode = TARGET_CONTROL;
    end else begin
      decode = TARGET_NONE;
    end
  endfunction

  // STATISTICS
  logic [31:0] sectors;
  logic [31:0] fixed_sectors;
  logic [31:0] dropped;
  logic [12:0] last_unsat;
  logic        last_fixed;
  logic [11:0] last_trials;
  logic [15:0] last_trial_start;
  logic [15:0] last_trial_end;

  // Each core event is held for two clk cycles, so exactly one axi_clk edge sees it.
  always_ff @(posedge axi_clk) begin
    if (reset) begin
      sectors <= '0;
      fixed_sectors <= '0;
      last_unsat <= '0;
      last_fixed <= 1'b0;
      last_trials <= '0;
      last_trial_start <= '0;
      last_trial_end <= '0;
    end else if (stat_valid) begin
      sectors <= sectors + 32'd1;
      fixed_sectors <= fixed_sectors + {31'b0, stat_fixed};
      last_unsat <= stat_unsat;
      last_fixed <= stat_fixed;
      last_trials <= stat_trials;
      last_trial_start <= stat_trial_start;
      last_trial_end <= stat_trial_end;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (reset) begin
      dropped <= '0;
    end else if (stat_drop != 2'd0) begin
      dropped <= dropped + 32'(stat_drop);
    end
  end

  // WRITE CHANNEL
  typedef enum logic [1:0] {
    WRITE_ACCEPT,
    WRITE_DECODE,
    WRITE_TABLE,
    WRITE_RESPOND
  } write_state_t;

  write_state_t write_state;
  logic         write_address_held;
  logic         write_data_held;
  logic [11:2]  write_address;
  logic [31:0]  write_data;
  logic         write_strobe_full;
  logic [31:0]  staging;
  target_t      write_target;
  logic         table_blocked;
  logic         write_table_done;
  logic         write_table_error;

  logic         read_table_done;
  logic         read_table_error;
  logic [31:0]  read_table_data;

  assign write_target = decode(write_address);
  assign table_blocked = core_reset | core_busy | mbist_active;

  always_ff @(posedge axi_clk) begin
    if (reset) begin
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
    end else if (write_state == WRITE_ACCEPT) begin
      axi_awready <= ~write_address_held & ~(axi_awvalid & axi_awready);
      axi_wready <= ~write_data_held & ~(axi_wvalid & axi_wready);
      if (axi_awvalid & axi_awready) begin
        write_address_held <= 1'b1;
      end
      if (axi_wvalid & axi_wready) begin
        write_data_held <= 1'b1;
      end
    end else begin
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
    end
  end

  // The request fields follow the held addresses while idle, so these are reset to keep them known.
  always_ff @(posedge axi_clk) begin
    if (reset) begin
      write_address <= '0;
    end else if (axi_awvalid & axi_awready) begin
      write_address <= axi_awaddr[11:2];
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_wvalid & axi_wready) begin
      write_data <= axi_wdata;
      write_strobe_full <= &axi_wstrb;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (reset) begin
      write_state <= WRITE_ACCEPT;
      axi_bvalid <= 1'b0;
      axi_bresp <= OKAY;
    end else begin
      case (write_state)
        WRITE_ACCEPT: begin
          if (write_address_held & write_data_held) begin
            write_state <= WRITE_DECODE;
          end
        end
        WRITE_DECODE: begin
          if (write_strobe_full && write_target == TARGET_CONTROL) begin
            axi_bvalid <= 1'b1;
            axi_bresp <= OKAY;
            write_state <= WRITE_RESPOND;
          end else if (!write_strobe_full || write_target == TARGET_NONE || write_target == TARGET_REGISTER) begin
            axi_bvalid <= 1'b1;
            axi_bresp <= SLVERR;
            write_state <= WRITE_RESPOND;
          end else if (write_target == TARGET_COLUMN_LOW) begin
            axi_bvalid <= 1'b1;
            axi_bresp <= table_blocked ? SLVERR : OKAY;
            write_state <= WRITE_RESPOND;
          end else begin
            write_state <= WRITE_TABLE;
          end
        end
        WRITE_TABLE: begin
          if (write_table_done) begin
            axi_bvalid <= 1'b1;
            axi_bresp <= write_table_error ? SLVERR : OKAY;
            write_state <= WRITE_RESPOND;
          end
        end
        default: begin
          if (axi_bready) begin
            axi_bvalid <= 1'b0;
            write_state <= WRITE_ACCEPT;
          end
        end
      endcase
    end
  end

  // CONTROL
  // CTRL is always accepted, whatever the table access rules say, and takes the written bit on the edge
  // that raises axi_bvalid.
  always_ff @(posedge axi_clk) begin
    if (reset) begin
      ctrl_bypass <= 1'b0;
    end else if (write_state == WRITE_DECODE && write_strobe_full && write_target == TARGET_CONTROL) begin
      ctrl_bypass <= write_data[0];
    end
  end

  // COLUMN STAGING
  always_ff @(posedge axi_clk) begin
    if (reset) begin
      staging <= '0;
    end else if (write_state == WRITE_DECODE && write_strobe_full && write_target == TARGET_COLUMN_LOW && !table_blocked) begin
      staging <= write_data;
    end
  end

  // READ CHANNEL
  typedef enum logic [1:0] {
    READ_ACCEPT,
    READ_DECODE,
    READ_TABLE,
    READ_RESPOND
  } read_state_t;

  read_state_t read_state;
  logic [11:2] read_address;
  target_t     read_target;
  logic [31:0] register_data;

  assign read_target = decode(read_address);

  always_comb begin
    case (read_address[4:2])
      3'd0:    register_data = ID_VALUE;
      3'd1:    register_data = {29'b0, mbist_active, core_busy, ~core_reset};
      3'd2:    register_data = sectors;
      3'd3:    register_data = fixed_sectors;
      3'd4:    register_data = dropped;
      3'd5:    register_data = {last_trials, 3'b0, last_fixed, 3'b0, last_unsat};
      default: register_data = {last_trial_end, last_trial_start};
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (reset) begin
      read_address <= '0;
    end else if (axi_arvalid & axi_arready) begin
      read_address <= axi_araddr[11:2];
    end
  end

  always_ff @(posedge axi_clk) begin
    if (reset) begin
      read_state <= READ_ACCEPT;
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rresp <= OKAY;
      axi_rdata <= '0;
    end else begin
      case (read_state)
        READ_ACCEPT: begin
          axi_arready <= ~(axi_arvalid & axi_arready);
          if (axi_arvalid & axi_arready) begin
            read_state <= READ_DECODE;
          end
        end
        READ_DECODE: begin
          if (read_target == TARGET_REGISTER) begin
            axi_rvalid <= 1'b1;
            axi_rresp <= OKAY;
            axi_rdata <= register_data;
            read_state <= READ_RESPOND;
          end else if (read_target == TARGET_CONTROL) begin
            axi_rvalid <= 1'b1;
            axi_rresp <= OKAY;
            axi_rdata <= {31'b0, ctrl_bypass};
            read_state <= READ_RESPOND;
          end else if (read_target == TARGET_NONE) begin
            axi_rvalid <= 1'b1;
            axi_rresp <= SLVERR;
            axi_rdata <= '0;
            read_state <= READ_RESPOND;
          end else begin
            read_state <= READ_TABLE;
          end
        end
        READ_TABLE: begin
          if (read_table_done) begin
            axi_rvalid <= 1'b1;
            axi_rresp <= read_table_error ? SLVERR : OKAY;
            axi_rdata <= read_table_error ? '0 : read_table_data;
            read_state <= READ_RESPOND;
          end
        end
        default: begin
          if (axi_rready) begin
            axi_rvalid <= 1'b0;
            axi_arready <= 1'b1;
            read_state <= READ_ACCEPT;
          end
        end
      endcase
    end
  end

  // TABLE HANDSHAKE
  // The core's reset is read from the same synchronizer flop on the same edge as the core reads it,
  // so a request that is given up here was never performed, and an acknowledged one always was.
  typedef enum logic [1:0] {
    TABLE_IDLE,
    TABLE_WAIT_ACK,
    TABLE_WAIT_DROP
  } table_state_t;

  table_state_t table_state;
  logic         table_owner_write;
  logic         last_grant_write;
  logic         write_wants_table;
  logic         read_wants_table;
  logic         grant_write;

  assign write_wants_table = write_state == WRITE_TABLE && !write_table_done;
  assign read_wants_table = read_state == READ_TABLE && !read_table_done;
  assign grant_write = write_wants_table & (~read_wants_table | ~last_grant_write);

  always_ff @(posedge axi_clk) begin
    if (reset) begin
      table_state <= TABLE_IDLE;
      table_req <= 1'b0;
      table_owner_write <= 1'b0;
      last_grant_write <= 1'b0;
      write_table_done <= 1'b0;
      write_table_error <= 1'b0;
      read_table_done <= 1'b0;
      read_table_error <= 1'b0;
    end else begin
      write_table_done <= 1'b0;
      read_table_done <= 1'b0;
      case (table_state)
        TABLE_IDLE: begin
          if ((write_wants_table | read_wants_table) && !table_ack) begin
            table_owner_write <= grant_write;
            last_grant_write <= grant_write;
            if (core_reset) begin
              write_table_done <= grant_write;
              write_table_error <= 1'b1;
              read_table_done <= ~grant_write;
              read_table_error <= 1'b1;
            end else begin
              table_req <= 1'b1;
              table_state <= TABLE_WAIT_ACK;
            end
          end
        end
        TABLE_WAIT_ACK: begin
          if (table_ack) begin
            table_req <= 1'b0;
            write_table_done <= table_owner_write;
            write_table_error <= table_err;
            read_table_done <= ~table_owner_write;
            read_table_error <= table_err;
            table_state <= TABLE_WAIT_DROP;
          end else if (core_reset) begin
            table_req <= 1'b0;
            write_table_done <= table_owner_write;
            write_table_error <= 1'b1;
            read_table_done <= ~table_owner_write;
            read_table_error <= 1'b1;
            table_state <= TABLE_IDLE;
          end
        end
        default: begin
          if (!table_ack) begin
            table_state <= TABLE_IDLE;
          end
        end
      endcase
    end
  end

  // REQUEST FIELDS
  always_ff @(posedge axi_clk) begin
    if (table_state == TABLE_IDLE) begin
      if (grant_write) begin
        table_write <= 1'b1;
        table_row <= write_address[11];
        table_addr <= write_address[11] ? write_address[9:2] : {1'b0, write_address[9:3]};
        table_wdata <= write_address[11] ? {32'b0, write_data} : {write_data, staging};
      end else begin
        table_write <= 1'b0;
        table_row <= read_address[11];
        table_addr <= read_address[11] ? read_address[9:2] : {1'b0, read_address[9:3]};
        table_wdata <= '0;
      end
    end
  end

  // READ DATA
  always_ff @(posedge axi_clk) begin
    if (table_state == TABLE_WAIT_ACK && table_ack && !table_owner_write) begin
      if (!table_row && read_address[2]) begin
        read_table_data <= table_rdata[63:32];
      end else begin
        read_table_data <= table_rdata[31:0];
      end
    end
  end

endmodule
