// Dark and gain store: five single-port macros side by side form one 320-bit word per beat and
// bank, read once per beat for the lanes. A host access takes macro cycles that the lanes give
// up: hold keeps the lane feed from reading while the host reads or writes. A host write
// changes one column, so it reads the whole word, replaces that column's 20 bits and writes the
// word back, and it lowers cam_ready for one cycle.
module dwa_cal_store (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic read,
  input  logic [7:0] address,
  output logic [319:0] rdata,
  output logic hold,
  output logic stall,

  input  logic host_req,
  input  logic host_write,
  // the window is 4,096 entries, and an entry holds 10-bit dark and gain fields
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [13:0] host_addr,
  input  logic [31:0] host_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic host_ack,
  output logic [31:0] host_rdata,

  input  dwa_pkg::bist_req_t bist_req,
  input  logic bist_hold,
  output logic idle,
  output logic [319:0] bist_dout
);

  import dwa_pkg::*;

  typedef enum logic [2:0] {
    HOST_IDLE = 3'd0,
    HOST_READ = 3'd1,
    HOST_CAPTURE = 3'd2,
    HOST_WRITE = 3'd3,
    HOST_ACK = 3'd4
  } host_state_e;

  host_state_e state;
  logic armed;
  logic request_write;
  logic [11:0] request_addr;
  logic [19:0] request_field;
  logic [319:0] host_word;
  logic [319:0] merged_word;
  logic [3:0] column;
  logic [19:0] column_field;
  logic read_q;
  logic macro_en;
  logic macro_we;
  logic [7:0] macro_addr;
  logic [7:0] host_macro_addr;

  // host sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= HOST_IDLE;
      armed <= 1'b1;
      request_write <= 1'b0;
      request_addr <= '0;
      request_field <= '0;
    end else begin
      if (!host_req) begin
        armed <= 1'b1;
      end
      case (state)
        HOST_IDLE: begin
          if (host_req && armed && !bist_hold) begin
            state <= HOST_READ;
            armed <= 1'b0;
            request_write <= host_write;
            request_addr <= host_addr[11:0];
            request_field <= {host_wdata[25:16], host_wdata[9:0]};
          end
        end
        HOST_READ: begin
          state <= HOST_CAPTURE;
        end
        HOST_CAPTURE: begin
          state <= request_write ? HOST_WRITE : HOST_ACK;
        end
        HOST_WRITE: begin
          state <= HOST_ACK;
        end
        default: begin
          state <= HOST_IDLE;
        end
      endcase
    end
  end

  // The whole word is captured, because the macro outputs must go straight into flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_word <= '0;
    end else if (state == HOST_CAPTURE) begin
      host_word <= rdata;
    end
  end

  assign column = request_addr[3:0];
  assign host_macro_addr = request_addr[11:4];

  always_comb begin
    merged_word = host_word;
    for (int j = 0; j < BEAT_PIXELS; j++) begin
      if (column == 4'(j)) begin
        merged_word[j*20 +: 20] = request_field;
      end
    end
  end

  assign column_field = host_word[32'(column) * 20 +: 20];
  assign host_ack = (state == HOST_ACK);
  assign host_rdata = {6'd0, column_field[19:10], 6'd0, column_field[9:0]};

  // macro access
  assign hold = (state == HOST_READ) | (state == HOST_WRITE) | bist_hold;
  assign stall = (state == HOST_WRITE);
  assign macro_en = read | (state == HOST_READ) | (state == HOST_WRITE);
  assign macro_we = (state == HOST_WRITE);
  assign macro_addr = (state == HOST_READ || state == HOST_WRITE) ? host_macro_addr : address;

  for (genvar m = 0; m < 5; m++) begin : g_macro
    dwa_sram_1p256x64 u_sram (
      .clk(clk),
      .scan_en(scan_en),
      .en(macro_en),
      .we(macro_we),
      .addr(macro_addr),
      .wdata(merged_word[m*64 +: 64]),
      .rdata(rdata[m*64 +: 64]),
      .bist_req(bist_req)
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= read;
    end
  end

  assign idle = (state == HOST_IDLE) & ~read & ~read_q;
  assign bist_dout = rdata;

  a_no_read_in_hold: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !read || !hold);

endmodule
