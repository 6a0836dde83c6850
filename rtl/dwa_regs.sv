// Control and status registers of the core domain, reached through the host bridge.
// A register access decodes its address into a registered one-hot select, gathers the
// selected value in the next cycle and answers from the answer flops in the cycle after.
// Accesses to the dark/gain, trajectory and compensation windows are passed to the owning
// unit, whose host_ack reply is also answered from these flops one cycle later.
// Frame, drop and error counts are taken from the record port as the records leave, and
// the interrupt level is computed here and copied into the fabric domain by the AHB slave.
module dwa_regs (
  input  logic clk,
  input  logic rst_n,

  input  logic host_valid,
  input  logic [15:0] host_addr,
  input  logic host_write,
  input  logic [31:0] host_wdata,
  output logic host_done,
  output logic [31:0] host_rdata,
  output logic host_error,

  output logic ctrl_enable,
  output logic ctrl_pol,
  output logic ctrl_bank,
  output logic [9:0] threshold,
  output logic [10:0] rows,
  output logic [8:0] nozzle_base,
  output logic [15:0] origin16,
  output logic [11:0] pitch16,
  output logic [10:0] y_origin,
  output logic [15:0] first_delay,
  output logic [15:0] v_target,
  output logic [11:0] delay_gain,
  output logic [23:0] vol_low,
  output logic [23:0] vol_high,
  output logic [15:0] angle_max,

  input  logic frame_active,
  output logic sweep_start,
  output logic fit_start,
  input  logic sweep_active,
  input  logic fit_busy,
  input  logic clear_busy,

  output logic bist_start,
  output logic [2:0] bist_group,
  input  logic bist_busy,
  input  logic bist_fail,
  input  logic bist_done,
  input  logic [4:0] bist_under_test,

  output logic [13:0] mem_addr,
  output logic mem_write,
  output logic [31:0] mem_wdata,
  output logic cal_req,
  input  logic cal_ack,
  input  logic [31:0] cal_rdata,
  output logic traj_req,
  input  logic traj_ack,
  input  logic [31:0] traj_rdata,
  input  logic traj_error,
  output logic comp_req,
  input  logic comp_ack,
  input  logic [31:0] comp_rdata,
  input  logic comp_error,

  input  logic rec_valid,
  input  logic rec_ready,
  input  logic [63:0] rec_data,
  input  logic rec_last,

  output logic irq_level
);

  localparam logic [31:0] ID_VALUE = 32'h4457_4101;

  // register addresses (byte offsets)
  localparam logic [13:0] A_ID = 14'h0000;
  localparam logic [13:0] A_CTRL = 14'h0004;
  localparam logic [13:0] A_STATUS = 14'h0008;
  localparam logic [13:0] A_IRQ_STATUS = 14'h000C;
  localparam logic [13:0] A_IRQ_ENABLE = 14'h0010;
  localparam logic [13:0] A_THRESHOLD = 14'h0014;
  localparam logic [13:0] A_ROWS = 14'h0018;
  localparam logic [13:0] A_NOZZLE_BASE = 14'h001C;
  localparam logic [13:0] A_ORIGIN16 = 14'h0020;
  localparam logic [13:0] A_PITCH16 = 14'h0024;
  localparam logic [13:0] A_Y_ORIGIN = 14'h0028;
  localparam logic [13:0] A_FIRST_DELAY = 14'h002C;
  localparam logic [13:0] A_COMMAND = 14'h0030;
  localparam logic [13:0] A_V_TARGET = 14'h0034;
  localparam logic [13:0] A_DELAY_GAIN = 14'h0038;
  localparam logic [13:0] A_VOL_LOW = 14'h003C;
  localparam logic [13:0] A_VOL_HIGH = 14'h0040;
  localparam logic [13:0] A_ANGLE_MAX = 14'h0044;
  localparam logic [13:0] A_BIST_CTRL = 14'h0048;
  localparam logic [13:0] A_FRAMES = 14'h004C;
  localparam logic [13:0] A_DROPS = 14'h0050;
  localparam logic [13:0] A_ERRORS = 14'h0054;

  // window decode
  logic in_regs;
  logic in_cal;
  logic in_traj;
  logic in_comp;
  logic [13:0] offset;

  assign offset = host_addr[13:0];
  assign in_regs = (host_addr[15:14] == 2'b00);
  assign in_cal = (host_addr[15:14] == 2'b01);
  assign in_traj = (host_addr[15:14] == 2'b10);
  assign in_comp = (host_addr[15:14] == 2'b11) && (host_addr[13:11] == 3'b000);

  assign mem_addr = {2'b00, host_addr[13:2]};
  assign mem_write = host_write;
  assign mem_wdata = host_wdata;

  // trajectory tables are unreadable while a fit or a clear rewrites them
  logic traj_locked;
  logic cal_blocked;
  logic traj_blocked;

  assign traj_locked = fit_busy | clear_busy;
  assign cal_blocked = bist_under_test[1];
  assign traj_blocked = bist_under_test[4] | traj_locked;

  // register state
  logic [3:0] irq_status;
  logic [3:0] irq_enable;
  logic [31:0] frames;
  logic [31:0] drops;
  logic [7:0] short_total;
  logic [7:0] long_total;
  logic [7:0] mistag_total;
  logic [7:0] unlabeled_total;
  logic [11:0] pitch_reg;

  assign pitch16 = (pitch_reg < 12'd256) ? 12'd256 : pitch_reg;

  // host access
  typedef enum logic [1:0] {
    IDLE,
    READ,
    MEMORY,
    ANSWER
  } state_e;

  localparam int REGISTERS = 22;

  state_e state;
  logic orphan;
  logic reg_access;
  logic reg_error;
  logic [31:0] reg_rdata;
  logic reg_write;
  logic mem_start;
  logic mem_ack;
  logic [31:0] mem_rdata;
  logic [REGISTERS-1:0] offset_select;
  logic [REGISTERS-1:0] read_select;
  logic [31:0] read_value [REGISTERS];

  assign reg_access = host_valid && (state == IDLE) && in_regs;
  assign reg_write = reg_access && host_write && !reg_error;
  assign mem_start = host_valid && (state == IDLE) && !in_regs
                   && ((in_cal && !cal_blocked) || (in_traj && !traj_blocked) || (in_comp && !traj_blocked));
  assign mem_ack = (cal_req & cal_ack) | (traj_req & traj_ack) | (comp_req & comp_ack);
  assign mem_rdata = cal_req ? cal_rdata : (traj_req ? traj_rdata : comp_rdata);

  // COMMAND and BIST_CTRL refusals
  logic command_error;
  logic bist_error;

  assign command_error = (host_wdata[1:0] == 2'b11)
                       || (host_wdata[1:0] != 2'b00 && (traj_locked || bist_under_test[4]));
  assign bist_error = host_wdata[8]
                    && (bist_busy || host_wdata[2:0] > 3'd4 || (host_wdata[2:0] == 3'd4 && traj_locked));

  always_comb begin
    reg_error = 1'b0;
    if (host_write) begin
      if (offset == A_COMMAND) begin
        reg_error = command_error;
      end else if (offset == A_BIST_CTRL) begin
        reg_error = bist_error;
      end
    end
    if (offset > A_ERRORS) begin
      reg_error = 1'b1;
    end
  end

  // read select, one bit a register word
  assign offset_select = (offset[1:0] == 2'b00 && offset <= A_ERRORS) ? REGISTERS'(1) << offset[6:2] : '0;

  // read values by word address
  assign read_value[A_ID[6:2]] = ID_VALUE;
  assign read_value[A_CTRL[6:2]] = {29'd0, ctrl_bank, ctrl_pol, ctrl_enable};
  assign read_value[A_STATUS[6:2]] = {25'd0, clear_busy, bist_done, bist_fail, bist_busy, fit_busy, sweep_active, frame_active};
  assign read_value[A_IRQ_STATUS[6:2]] = {28'd0, irq_status};
  assign read_value[A_IRQ_ENABLE[6:2]] = {28'd0, irq_enable};
  assign read_value[A_THRESHOLD[6:2]] = {22'd0, threshold};
  assign read_value[A_ROWS[6:2]] = {21'd0, rows};
  assign read_value[A_NOZZLE_BASE[6:2]] = {23'd0, nozzle_base};
  assign read_value[A_ORIGIN16[6:2]] = {16'd0, origin16};
  assign read_value[A_PITCH16[6:2]] = {20'd0, pitch_reg};
  assign read_value[A_Y_ORIGIN[6:2]] = {21'd0, y_origin};
  assign read_value[A_FIRST_DELAY[6:2]] = {16'd0, first_delay};
  assign read_value[A_COMMAND[6:2]] = '0;
  assign read_value[A_V_TARGET[6:2]] = {16'd0, v_target};
  assign read_value[A_DELAY_GAIN[6:2]] = {20'd0, delay_gain};
  assign read_value[A_VOL_LOW[6:2]] = {8'd0, vol_low};
  assign read_value[A_VOL_HIGH[6:2]] = {8'd0, vol_high};
  assign read_value[A_ANGLE_MAX[6:2]] = {16'd0, angle_max};
  assign read_value[A_BIST_CTRL[6:2]] = {29'd0, bist_group};
  assign read_value[A_FRAMES[6:2]] = frames;
  assign read_value[A_DROPS[6:2]] = drops;
  assign read_value[A_ERRORS[6:2]] = {unlabeled_total, mistag_total, long_total, short_total};

  always_comb begin
    reg_rdata = '0;
    for (int i = 0; i < REGISTERS; i++) begin
      if (read_select[i]) begin
        reg_rdata = reg_rdata | read_value[i];
      end
    end
  end

  assign host_done = (state == ANSWER);

  // The register values and the units' replies are spread over the die, so the select and
  // the answer are registered here rather than gathered into the bridge in one cycle.
  // The bridge may drop a request when the fabric is reset; the unit still answers it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      orphan <= 1'b0;
      cal_req <= 1'b0;
      traj_req <= 1'b0;
      comp_req <= 1'b0;
      read_select <= '0;
      host_rdata <= '0;
      host_error <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          orphan <= 1'b0;
          if (reg_access) begin
            state <= READ;
            read_select <= offset_select;
            host_error <= reg_error;
          end else if (mem_start) begin
            state <= MEMORY;
            cal_req <= in_cal;
            traj_req <= in_traj;
            comp_req <= in_comp;
          end else if (host_valid) begin
            state <= ANSWER;
            host_rdata <= '0;
            host_error <= 1'b1;
          end
        end
        READ: begin
          state <= ANSWER;
          host_rdata <= reg_rdata;
        end
        MEMORY: begin
          if (!host_valid) begin
            orphan <= 1'b1;
          end
          if (mem_ack) begin
            state <= (host_valid && !orphan) ? ANSWER : IDLE;
            cal_req <= 1'b0;
            traj_req <= 1'b0;
            comp_req <= 1'b0;
            host_rdata <= mem_rdata;
            host_error <= (traj_req & traj_error) | (comp_req & comp_error);
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // configuration registers and commands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      ctrl_pol <= 1'b0;
      ctrl_bank <= 1'b0;
      irq_enable <= '0;
      threshold <= '0;
      rows <= '0;
      nozzle_base <= '0;
      origin16 <= '0;
      pitch_reg <= '0;
      y_origin <= '0;
      first_delay <= '0;
      v_target <= '0;
      delay_gain <= '0;
      vol_low <= '0;
      vol_high <= '0;
      angle_max <= '0;
      bist_group <= '0;
      sweep_start <= 1'b0;
      fit_start <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      sweep_start <= reg_write && (offset == A_COMMAND) && host_wdata[0];
      fit_start <= reg_write && (offset == A_COMMAND) && host_wdata[1];
      bist_start <= reg_write && (offset == A_BIST_CTRL) && host_wdata[8];
      if (reg_write) begin
        case (offset)
          A_CTRL: begin
            ctrl_enable <= host_wdata[0];
            ctrl_pol <= host_wdata[1];
            ctrl_bank <= host_wdata[2];
          end
          A_IRQ_ENABLE: irq_enable <= host_wdata[3:0];
          A_THRESHOLD: threshold <= host_wdata[9:0];
          A_ROWS: rows <= host_wdata[10:0];
          A_NOZZLE_BASE: nozzle_base <= host_wdata[8:0];
          A_ORIGIN16: origin16 <= host_wdata[15:0];
          A_PITCH16: pitch_reg <= host_wdata[11:0];
          A_Y_ORIGIN: y_origin <= host_wdata[10:0];
          A_FIRST_DELAY: first_delay <= host_wdata[15:0];
          A_V_TARGET: v_target <= host_wdata[15:0];
          A_DELAY_GAIN: delay_gain <= host_wdata[11:0];
          A_VOL_LOW: vol_low <= host_wdata[23:0];
          A_VOL_HIGH: vol_high <= host_wdata[23:0];
          A_ANGLE_MAX: angle_max <= host_wdata[15:0];
          A_BIST_CTRL: bist_group <= host_wdata[2:0];
          default: ;
        endcase
      end
    end
  end

  // record port: beats 0 and 1 of every record carry what the counters need
  // The port is sampled into flops first, because rec_ready arrives late in the cycle.
  logic rec_fire;
  logic rec_last_q;
  logic [39:0] rec_word;
  logic [1:0] rec_beat;
  logic frame_record;
  logic frame_end_event;
  logic row_error_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_fire <= 1'b0;
      rec_last_q <= 1'b0;
      rec_word <= '0;
    end else begin
      rec_fire <= rec_valid & rec_ready;
      if (rec_valid & rec_ready) begin
        rec_last_q <= rec_last;
        rec_word <= rec_data[63:24];
      end
    end
  end

  assign frame_end_event = rec_fire && rec_beat == 2'd1 && frame_record;
  assign row_error_event = frame_end_event && (rec_word[23:0] != '0);

  function automatic logic [7:0] add_saturating(input logic [7:0] total, input logic [15:0] increment);
    logic [16:0] sum;
    sum = {9'd0, total} + {1'b0, increment};
    return (sum > 17'd255) ? 8'hFF : sum[7:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_beat <= '0;
      frame_record <= 1'b0;
      frames <= '0;
      drops <= '0;
      short_total <= '0;
      long_total <= '0;
      mistag_total <= '0;
      unlabeled_total <= '0;
    end else if (rec_fire) begin
      rec_beat <= rec_last_q ? 2'd0 : rec_beat + 2'd1;
      if (rec_beat == 2'd0) begin
        frame_record <= (rec_word[39:36] == 4'd2);
        if (rec_word[39:36] == 4'd1) begin
          drops <= drops + 32'd1;
        end
      end
      if (frame_end_event) begin
        frames <= frames + 32'd1;
        unlabeled_total <= add_saturating(unlabeled_total, rec_word[39:24]);
        short_total <= add_saturating(short_total, {8'd0, rec_word[23:16]});
        long_total <= add_saturating(long_total, {8'd0, rec_word[15:8]});
        mistag_total <= add_saturating(mistag_total, {8'd0, rec_word[7:0]});
      end
    end
  end

  // interrupts
  logic fit_busy_last;
  logic bist_done_last;
  logic [3:0] irq_set;
  logic [3:0] irq_clear;
  logic [3:0] irq_status_next;
  logic [3:0] irq_enable_next;

  assign irq_set = {row_error_event, bist_done & ~bist_done_last, fit_busy_last & ~fit_busy, frame_end_event};
  assign irq_clear = (reg_write && offset == A_IRQ_STATUS) ? host_wdata[3:0] : 4'd0;
  assign irq_status_next = (irq_status & ~irq_clear) | irq_set;
  assign irq_enable_next = (reg_write && offset == A_IRQ_ENABLE) ? host_wdata[3:0] : irq_enable;

  // irq_level follows the register values of the same edge, so it settles before the bridge acknowledges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_busy_last <= 1'b0;
      bist_done_last <= 1'b0;
      irq_status <= '0;
      irq_level <= 1'b0;
    end else begin
      fit_busy_last <= fit_busy;
      bist_done_last <= bist_done;
      irq_status <= irq_status_next;
      irq_level <= |(irq_status_next & irq_enable_next);
    end
  end

endmodule
