// ============================================================================
// fal_regs.sv -- core side of the crossing and registers
// ============================================================================

module fal_regs (
  input  logic        clk,
  input  logic        core_rst_n,

  // Transfer from the fabric domain
  input  logic        req,
  input  logic        rst_req,
  input  logic [9:0]  xfer_addr,
  input  logic        xfer_write,
  input  logic [31:0] xfer_wdata,

  // Levels to the fabric domain
  output logic        ack,
  output logic        in_restart,
  output logic        awaiting,
  output logic        irq,
  output logic [31:0] rdata,

  // Sequencer status
  input  logic [3:0]  events,
  input  logic        busy,
  input  logic [15:0] aligned_count,
  input  logic [15:0] dropped_count,

  // Memory access through the sequencer
  output logic        mem_req,
  output logic        mem_state,
  output logic        mem_we,
  output logic [6:0]  mem_entry,
  output logic [63:0] mem_wdata,
  input  logic        mem_grant,
  input  logic        mem_rvalid,
  input  logic [63:0] mem_rdata,

  // Configuration
  output logic [23:0] eq0,
  output logic [23:0] eq1,
  output logic [9:0]  slicer,
  output logic [3:0]  kp,
  output logic [3:0]  ki,
  output logic [2:0]  skp,
  output logic [2:0]  ski
);

  typedef enum logic [1:0] {
    CORE_AWAIT,
    CORE_SEEN,
    CORE_RUN
  } restart_t;

  typedef enum logic [2:0] {
    CMD_IDLE,
    CMD_DECODE,
    CMD_MEM,
    CMD_MEM_READ,
    CMD_ACK
  } cmd_t;

  // Register word offsets (byte offset / 4)
  localparam logic [2:0] REG_STATUS     = 3'd0;
  localparam logic [2:0] REG_IRQ_ENABLE = 3'd1;
  localparam logic [2:0] REG_EQ0        = 3'd2;
  localparam logic [2:0] REG_EQ1        = 3'd3;
  localparam logic [2:0] REG_SLICER     = 3'd4;
  localparam logic [2:0] REG_GAINS      = 3'd5;
  localparam logic [2:0] REG_COUNT      = 3'd6;

  logic        reset_q;
  logic        req_s;
  logic        rst_req_s;

  restart_t    restart_state;
  cmd_t        cmd_state;
  logic        ack_q;
  logic        in_restart_q;
  logic        awaiting_q;
  logic        running;

  logic [9:0]  cmd_addr;
  logic        cmd_write;
  logic [31:0] cmd_wdata;
  logic        in_registers;
  logic        in_memory;
  logic        high_half;
  logic        decode;
  logic        reg_write;
  logic        write_irq_enable;
  logic        write_eq0;
  logic        write_eq1;
  logic        write_slicer;
  logic        write_gains;
  logic        write_config;
  logic        refused;
  logic [31:0] reg_rdata;

  logic [3:0]  status_q;
  logic        refused_q;
  logic [4:0]  irq_enable_q;
  logic [23:0] eq0_q;
  logic [23:0] eq1_q;
  logic [9:0]  slicer_q;
  logic [3:0]  kp_q;
  logic [3:0]  ki_q;
  logic [2:0]  skp_q;
  logic [2:0]  ski_q;
  logic        irq_q;

  logic [31:0] write_hold_q;
  logic [31:0] read_hold_q;
  logic [31:0] rdata_q;
  logic        mem_req_q;

  always_ff @(posedge clk) begin
    reset_q <= !core_rst_n;
  end

  fal_sync #(
    .WIDTH (2)
  ) u_sync (
    .clk (clk),
    .d   ({rst_req, req}),
    .q   ({rst_req_s, req_s})
  );

  // ==========================================================================
  // Restart handshake
  // ==========================================================================

  // After a reset the core waits for a full rst_req pulse, so it never acts
  // on a request or acknowledge level from before the reset.
  assign running = (restart_state == CORE_RUN) && !rst_req_s;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      restart_state <= CORE_AWAIT;
      in_restart_q  <= 1'b1;
      awaiting_q    <= 1'b1;
    end else begin
      case (restart_state)
        CORE_AWAIT: begin
          if (rst_req_s) begin
            restart_state <= CORE_SEEN;
            awaiting_q    <= 1'b0;
          end
        end
        CORE_SEEN: begin
          if (!rst_req_s && !req_s) begin
            restart_state <= CORE_RUN;
            in_restart_q  <= 1'b0;
          end
        end
        default: begin
          if (rst_req_s) begin
            restart_state <= CORE_SEEN;
            in_restart_q  <= 1'b1;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Command
  // ==========================================================================

  // Address, direction and data are stable while req is high
  always_ff @(posedge clk) begin
    if ((cmd_state == CMD_IDLE) && running && req_s) begin
      cmd_addr  <= xfer_addr;
      cmd_write <= xfer_write;
      cmd_wdata <= xfer_wdata;
    end
  end

  assign in_registers = cmd_addr[9:3] == 7'd0;
  assign in_memory    = cmd_addr[9] ^ cmd_addr[8];
  assign high_half    = cmd_addr[0];
  assign decode       = (cmd_state == CMD_DECODE) && running;
  assign reg_write    = decode && cmd_write && in_registers;

  always_ff @(posedge clk) begin
    if (reset_q || !running) begin
      cmd_state <= CMD_IDLE;
      ack_q     <= 1'b0;
      mem_req_q <= 1'b0;
    end else begin
      case (cmd_state)
        CMD_IDLE: begin
          if (req_s) begin
            cmd_state <= CMD_DECODE;
          end
        end
        CMD_DECODE: begin
          if (in_memory && (cmd_write == high_half)) begin
            cmd_state <= CMD_MEM;
            mem_req_q <= 1'b1;
          end else begin
            cmd_state <= CMD_ACK;
            ack_q     <= 1'b1;
          end
        end
        CMD_MEM: begin
          if (mem_grant) begin
            mem_req_q <= 1'b0;
            if (cmd_write) begin
              cmd_state <= CMD_ACK;
              ack_q     <= 1'b1;
            end else begin
              cmd_state <= CMD_MEM_READ;
            end
          end
        end
        CMD_MEM_READ: begin
          if (mem_rvalid) begin
            cmd_state <= CMD_ACK;
            ack_q     <= 1'b1;
          end
        end
        default: begin
          if (!req_s) begin
            cmd_state <= CMD_IDLE;
            ack_q     <= 1'b0;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Read data and holding registers
  // ==========================================================================

  always_comb begin
    reg_rdata = '0;
    if (in_registers) begin
      case (cmd_addr[2:0])
        REG_STATUS:     reg_rdata = {23'd0, busy, 3'd0, refused_q, status_q};
        REG_IRQ_ENABLE: reg_rdata = {27'd0, irq_enable_q};
        REG_EQ0:        reg_rdata = {8'd0, eq0_q};
        REG_EQ1:        reg_rdata = {8'd0, eq1_q};
        REG_SLICER:     reg_rdata = {22'd0, slicer_q};
        REG_GAINS:      reg_rdata = {17'd0, ski_q, 1'b0, skp_q, ki_q, kp_q};
        REG_COUNT:      reg_rdata = {dropped_count, aligned_count};
        default:        reg_rdata = '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (decode && !cmd_write) begin
      rdata_q <= (in_memory && high_half) ? read_hold_q : reg_rdata;
    end else if ((cmd_state == CMD_MEM_READ) && mem_rvalid) begin
      rdata_q <= mem_rdata[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if ((cmd_state == CMD_MEM_READ) && running && mem_rvalid) begin
      read_hold_q <= mem_rdata[63:32];
    end
  end

  always_ff @(posedge clk) begin
    if (decode && cmd_write && in_memory && !high_half) begin
      write_hold_q <= cmd_wdata;
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  // Events set their bits in the same cycle as a clear of them
  always_ff @(posedge clk) begin
    if (reset_q) begin
      status_q <= '0;
    end else if (reg_write && (cmd_addr[2:0] == REG_STATUS)) begin
      status_q <= (status_q & ~cmd_wdata[3:0]) | events;
    end else begin
      status_q <= status_q | events;
    end
  end

  // Each register loads on its own write or on the reset, and the reset is
  // part of that enable, so that synthesis gates its clock by it. A reset
  // that overrides the enable kept these registers on the free-running clock
  // in idle (runs/17).
  //
  // A configuration write in a busy cycle is refused and sets STATUS bit 4.
  assign write_config     = reg_write && (cmd_addr[2:0] >= REG_EQ0) && (cmd_addr[2:0] <= REG_GAINS);
  assign refused          = write_config && busy;
  assign write_irq_enable = reg_write && (cmd_addr[2:0] == REG_IRQ_ENABLE);
  assign write_eq0        = reg_write && (cmd_addr[2:0] == REG_EQ0)    && !busy;
  assign write_eq1        = reg_write && (cmd_addr[2:0] == REG_EQ1)    && !busy;
  assign write_slicer     = reg_write && (cmd_addr[2:0] == REG_SLICER) && !busy;
  assign write_gains      = reg_write && (cmd_addr[2:0] == REG_GAINS)  && !busy;

  // Refused flag, ungated like the other status bits
  always_ff @(posedge clk) begin
    refused_q <= !reset_q && (refused ||
                 (refused_q && !(reg_write && (cmd_addr[2:0] == REG_STATUS) && cmd_wdata[4])));
  end

  always_ff @(posedge clk) begin
    if (reset_q || write_irq_enable) begin
      irq_enable_q <= reset_q ? 5'd0 : cmd_wdata[4:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q || write_eq0) begin
      eq0_q <= reset_q ? 24'h000020 : cmd_wdata[23:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q || write_eq1) begin
      eq1_q <= reset_q ? 24'h000020 : cmd_wdata[23:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q || write_slicer) begin
      slicer_q <= reset_q ? 10'd40 : cmd_wdata[9:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q || write_gains) begin
      kp_q  <= reset_q ? 4'd7  : cmd_wdata[3:0];
      ki_q  <= reset_q ? 4'd14 : cmd_wdata[7:4];
      skp_q <= reset_q ? 3'd3  : cmd_wdata[10:8];
      ski_q <= reset_q ? 3'd0  : cmd_wdata[14:12];
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= |({refused_q, status_q} & irq_enable_q);
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign ack        = ack_q;
  assign in_restart = in_restart_q;
  assign awaiting   = awaiting_q;
  assign irq        = irq_q;
  assign rdata      = rdata_q;

  assign mem_req    = mem_req_q;
  assign mem_state  = cmd_addr[9];
  assign mem_we     = cmd_write;
  assign mem_entry  = cmd_addr[7:1];
  assign mem_wdata  = {cmd_wdata, write_hold_q};

  assign eq0        = eq0_q;
  assign eq1        = eq1_q;
  assign slicer     = slicer_q;
  assign kp         = kp_q;
  assign ki         = ki_q;
  assign skp        = skp_q;
  assign ski        = ski_q;

endmodule
