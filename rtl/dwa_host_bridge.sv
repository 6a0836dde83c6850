// Four-phase request/acknowledge crossing between the AHB slave (fabric) and the core
// registers. The fabric half raises req with address and data held in its own flops, the
// core half performs the access and raises ack with the read data and error bit held, and
// both lines return to low before the next transfer. Each half is reset by either reset,
// and after a reset neither half trusts the other's line until it has been synchronized,
// so a stale request or acknowledge is never taken for a new one.
module dwa_host_bridge (
  input  logic fab_clk,
  input  logic fab_rst_n,
  input  logic fab_core_rst_n,
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic core_fab_rst_n,

  input  logic cmd_valid,
  input  logic [15:0] cmd_addr,
  input  logic cmd_write,
  input  logic [31:0] cmd_wdata,
  output logic cmd_done,
  output logic [31:0] cmd_rdata,
  output logic cmd_error,
  output logic core_in_reset,

  output logic host_valid,
  output logic [15:0] host_addr,
  output logic host_write,
  output logic [31:0] host_wdata,
  input  logic host_done,
  input  logic [31:0] host_rdata,
  input  logic host_error
);

  logic fab_half_rst_n;
  logic core_half_rst_n;

  assign fab_half_rst_n = fab_rst_n & fab_core_rst_n;
  assign core_half_rst_n = core_rst_n & core_fab_rst_n;
  assign core_in_reset = ~fab_core_rst_n;

  // fabric half
  logic fab_req;
  logic fab_ack;
  logic [1:0] fab_settle;
  logic [15:0] fab_addr;
  logic fab_write;
  logic [31:0] fab_wdata;
  logic core_ack;
  logic [31:0] core_rdata;
  logic core_error;

  dwa_sync u_ack_sync (
    .clk(fab_clk),
    .rst_n(fab_half_rst_n),
    .d(core_ack),
    .q(fab_ack)
  );

  always_ff @(posedge fab_clk or negedge fab_half_rst_n) begin
    if (!fab_half_rst_n) begin
      fab_settle <= 2'b00;
      fab_req <= 1'b0;
    end else begin
      fab_settle <= {fab_settle[0], 1'b1};
      if (fab_req) begin
        if (fab_ack) begin
          fab_req <= 1'b0;
        end
      end else if (cmd_valid && fab_settle[1] && !fab_ack) begin
        fab_req <= 1'b1;
      end
    end
  end

  // held while req is high; no reset needed
  always_ff @(posedge fab_clk) begin
    if (!fab_req && cmd_valid) begin
      fab_addr <= cmd_addr;
      fab_write <= cmd_write;
      fab_wdata <= cmd_wdata;
    end
  end

  // read data and error are stable in the core flops while ack is high
  assign cmd_done = fab_req & fab_ack;
  assign cmd_rdata = core_rdata;
  assign cmd_error = core_error;

  // core half
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_DONE,
    CORE_ACK
  } core_state_e;

  core_state_e core_state;
  logic core_req;
  logic core_armed;
  logic [1:0] core_settle;

  dwa_sync u_req_sync (
    .clk(core_clk),
    .rst_n(core_half_rst_n),
    .d(fab_req),
    .q(core_req)
  );

  always_ff @(posedge core_clk or negedge core_half_rst_n) begin
    if (!core_half_rst_n) begin
      core_settle <= 2'b00;
      core_armed <= 1'b0;
      core_state <= CORE_IDLE;
      core_ack <= 1'b0;
      host_addr <= '0;
      host_write <= 1'b0;
      host_wdata <= '0;
    end else begin
      core_settle <= {core_settle[0], 1'b1};
      // a request already high when the core half leaves reset belongs to an older transfer
      if (core_settle[1] && !core_req) begin
        core_armed <= 1'b1;
      end
      case (core_state)
        CORE_IDLE: begin
          if (core_armed && core_req) begin
            core_state <= CORE_BUSY;
            host_addr <= fab_addr;
            host_write <= fab_write;
            host_wdata <= fab_wdata;
          end
        end
        CORE_BUSY: begin
          if (host_done) begin
            core_state <= CORE_DONE;
          end
        end
        // one spare cycle so that the interrupt level settles before ack
        CORE_DONE: begin
          core_state <= CORE_ACK;
          core_ack <= 1'b1;
        end
        default: begin
          if (!core_req) begin
            core_state <= CORE_IDLE;
            core_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // The answer has no reset on purpose. The fabric still sees the acknowledge for up to two
  // fab_clk edges after a reset of the core half has cleared it, and takes the answer then.
  always_ff @(posedge core_clk) begin
    if (core_state == CORE_BUSY && host_done) begin
      core_rdata <= host_rdata;
      core_error <= host_error;
    end
  end

  assign host_valid = (core_state == CORE_BUSY);

endmodule
