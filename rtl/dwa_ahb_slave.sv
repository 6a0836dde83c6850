// AHB-Lite slave of the fabric domain. Every 32-bit transfer is handed to the host bridge
// and the data phase is stretched with hreadyout low until the core half has answered.
// Other sizes, unaligned addresses and transfers while the core is in reset end with the
// two-cycle ERROR response without reaching the core. hreadyout is low in reset and comes
// up one cycle after the synchronized reset releases, so the master holds its address
// phase until the slave can take it. The interrupt line is the fabric copy of the core's
// interrupt level.
module dwa_ahb_slave (
  input  logic clk,
  input  logic rst_n,

  input  logic hsel,
  input  logic [15:0] haddr,
  input  logic [1:0] htrans,
  input  logic hwrite,
  input  logic [2:0] hsize,
  input  logic hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic hreadyout,
  output logic hresp,

  output logic cmd_valid,
  output logic [15:0] cmd_addr,
  output logic cmd_write,
  output logic [31:0] cmd_wdata,
  input  logic cmd_done,
  input  logic [31:0] cmd_rdata,
  input  logic cmd_error,
  input  logic core_in_reset,

  input  logic irq_level,
  output logic irq
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    ERROR_FIRST,
    ERROR_LAST
  } state_e;

  state_e state;
  logic start;
  logic bad_transfer;

  // address phase
  assign start = hsel & hready & htrans[1] & (state == IDLE || state == ERROR_LAST);
  assign bad_transfer = (hsize != 3'b010) | (haddr[1:0] != 2'b00) | core_in_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      hreadyout <= 1'b0;
      hresp <= 1'b0;
      hrdata <= '0;
      cmd_addr <= '0;
      cmd_write <= 1'b0;
    end else begin
      case (state)
        IDLE, ERROR_LAST: begin
          hresp <= 1'b0;
          if (start) begin
            hreadyout <= 1'b0;
            cmd_addr <= haddr;
            cmd_write <= hwrite;
            if (bad_transfer) begin
              state <= ERROR_FIRST;
              hresp <= 1'b1;
            end else begin
              state <= WAIT;
            end
          end else begin
            state <= IDLE;
            hreadyout <= 1'b1;
          end
        end
        WAIT: begin
          // a core reset during the transfer clears the bridge, so nothing more will come back
          if (core_in_reset || (cmd_done && cmd_error)) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end else if (cmd_done) begin
            state <= IDLE;
            hreadyout <= 1'b1;
            if (!cmd_write) begin
              hrdata <= cmd_rdata;
            end
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_LAST;
          hreadyout <= 1'b1;
          hresp <= 1'b1;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // data phase to the bridge
  assign cmd_valid = (state == WAIT);
  assign cmd_wdata = hwdata;

  // interrupt
  dwa_sync u_irq_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(irq_level),
    .q(irq)
  );

endmodule
