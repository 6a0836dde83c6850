// Trajectory unit: per-nozzle least-squares sums over a sweep, and the fit at its end
//
// Every access to the 256-bit nozzle word is a 4-cycle slot on the four single-port macros:
// read, capture, compute, write. Candidate updates, frame commits, host reads, the sweep
// clear and the fit all use this slot. A slot's write lands one cycle before the next
// slot's read, so no forwarding is needed. A commit command is accepted only when its last
// nozzle is written, so that a frame whose end record has left the block is in the sums.
// The fit holds its slot in the compute phase while the multiply-accumulate and the shared
// divider work, then writes the result word back in place and hands it to the mapper.
module dwa_trajectory
  import dwa_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // candidates and frame commits from the drop assigner
  input  logic               cmd_valid,
  output logic               cmd_ready,
  input  traj_cmd_t          cmd,

  // commands and status
  input  logic               sweep_start,
  input  logic               fit_start,
  output logic               sweep_active,
  output logic               fit_busy,
  output logic               clear_busy,
  output logic               fit_done,

  // fit results to the mapper
  output logic               res_valid,
  output logic [8:0]         res_nozzle,
  output logic signed [15:0] res_vel,
  output logic signed [15:0] res_ang,
  output logic [23:0]        res_vol,
  output logic               res_fit_valid,
  output logic               res_angle_valid,

  // host access to the TRAJ window
  input  logic               host_req,
  input  logic               host_write,
  input  logic [13:0]        host_addr,
  input  logic [31:0]        host_wdata,
  output logic               host_ack,
  output logic               host_error,
  output logic [31:0]        host_rdata,

  // memory BIST
  input  bist_req_t          bist_req,
  input  logic               bist_hold,
  output logic               idle,
  output logic [255:0]       bist_dout
);

  // nozzle word, N at bit 0
  typedef struct packed {
    logic [17:0]        cand_v;
    logic signed [11:0] cand_y;
    logic signed [11:0] cand_x;
    logic [15:0]        cand_area;
    logic [2:0]         cand_sats;
    logic               cand_valid;
    logic [9:0]         ssat;
    logic [29:0]        sv;
    logic signed [29:0] sty;
    logic signed [19:0] sy;
    logic signed [29:0] stx;
    logic signed [19:0] sx;
    logic [27:0]        st2;
    logic [17:0]        st;
    logic [7:0]         n;
  } sums_t;

  typedef enum logic [2:0] {
    OP_UPDATE,
    OP_COMMIT,
    OP_HOST,
    OP_CLEAR,
    OP_FIT
  } op_e;

  typedef enum logic [3:0] {
    F_IDLE,
    F_MUL_N,
    F_MUL_T,
    F_CARRY,
    F_DIV_VEL,
    F_DIV_ANG,
    F_DIV_VOL,
    F_RESULT,
    F_DONE
  } fit_e;

  function automatic logic [31:0] add_sat_u(input logic [31:0] a, input logic [31:0] b,
                                            input int width);
    logic [32:0] sum;
    logic [32:0] top;
    sum = {1'b0, a} + {1'b0, b};
    top = (33'd1 << width) - 33'd1;
    add_sat_u = (sum > top) ? top[31:0] : sum[31:0];
  endfunction

  function automatic logic [31:0] add_sat_s(input logic signed [31:0] a, input logic signed [31:0] b,
                                            input int width);
    logic signed [32:0] sum;
    logic signed [32:0] top;
    logic signed [32:0] bottom;
    sum = 33'(a) + 33'(b);
    top = (33'sd1 <<< (width - 1)) - 33'sd1;
    bottom = -(33'sd1 <<< (width - 1));
    if (sum > top) begin
      add_sat_s = top[31:0];
    end else if (sum < bottom) begin
      add_sat_s = bottom[31:0];
    end else begin
      add_sat_s = sum[31:0];
    end
  endfunction

  // ------------------------------------------------------------------
  // macros, 64 bits each, macro 0 holds bits 63:0

  logic mem_en;
  logic mem_we;
  logic [8:0] mem_addr;
  logic [255:0] mem_rdata;
  logic [255:0] wr_word;

  for (genvar m = 0; m < 4; m++) begin : g_macro
    dwa_sram_1p512x64 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .en      (mem_en),
      .we      (mem_we),
      .addr    (mem_addr),
      .wdata   (wr_word[64*m +: 64]),
      .rdata   (mem_rdata[64*m +: 64]),
      .bist_req(bist_req)
    );
  end

  assign bist_dout = mem_rdata;

  // ------------------------------------------------------------------
  // slot engine

  logic active;
  logic [1:0] phase;
  op_e op;
  logic [8:0] slot_addr;
  logic slot_last;
  logic [255:0] rd_word;
  sums_t src;

  logic decide;
  logic host_pending;
  logic host_inflight;
  logic host_reject;
  logic host_go;
  logic cmd_take;
  logic cmd_free;
  logic commit_begin;
  logic commit_complete;
  logic commit_open;
  logic fit_ready;
  logic [255:0] fit_word;

  logic committing;
  logic [8:0] commit_addr;
  logic [8:0] commit_end;
  logic [9:0] commit_t;
  logic [19:0] commit_t2;
  logic commit_tv;
  logic [8:0] clear_addr;
  logic clear_issue;
  logic [8:0] fit_addr;
  logic fit_issue;
  logic [15:0] upd_area;
  logic [17:0] upd_volume;
  logic signed [11:0] upd_xoff;
  logic signed [11:0] upd_y;
  logic [2:0] host_k;
  logic [8:0] host_addr_q;
  logic host_wr;

  // The read data is captured every cycle with no enable, so the macro output reaches the flop with
  // no multiplexer in between. The macros hold their output while idle, and phases 1 and 2 of a slot
  // leave the macros idle, so rd_word keeps the slot's word until it is used.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_word <= '0;
    end else begin
      rd_word <= mem_rdata;
    end
  end

  assign src = rd_word;

  a_word_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (active && phase == 2'd2 && $past(active && phase == 2'd2)) |-> $stable(rd_word));

  // the fit keeps its slot in the compute phase until the result is ready
  assign decide = (!active || (phase == 2'd3)) && !bist_hold;
  assign host_reject = host_pending && (fit_busy || clear_busy || bist_hold);
  assign host_go = decide && host_pending && !host_wr && !fit_busy && !clear_busy;
  assign cmd_free = decide && !host_go && !commit_open && !clear_busy && !fit_busy;
  assign commit_begin = cmd_free && cmd_valid && cmd.commit && sweep_active;
  assign cmd_ready = bist_hold || commit_complete || (cmd_free && !(cmd.commit && sweep_active));
  assign cmd_take = cmd_ready && cmd_valid;
  assign idle = !active;

  logic [9:0] window_end;
  assign window_end = {1'b0, cmd.nozzle} + 10'd127;

  // compute phase results
  sums_t updated;
  sums_t committed;
  logic better;
  logic commit_step;
  logic signed [22:0] tx;
  logic signed [22:0] ty;

  always_comb begin
    better = !src.cand_valid
             || (upd_area > src.cand_area)
             || (upd_area == src.cand_area && upd_volume > src.cand_v)
             || (upd_area == src.cand_area && upd_volume == src.cand_v && upd_xoff < src.cand_x)
             || (upd_area == src.cand_area && upd_volume == src.cand_v && upd_xoff == src.cand_x
                 && upd_y < src.cand_y);
    updated = src;
    updated.cand_valid = 1'b1;
    if (!src.cand_valid) begin
      updated.cand_sats = 3'd0;
    end else if (src.cand_sats != 3'd7) begin
      updated.cand_sats = src.cand_sats + 1'b1;
    end
    if (better) begin
      updated.cand_area = upd_area;
      updated.cand_v = upd_volume;
      updated.cand_x = upd_xoff;
      updated.cand_y = upd_y;
    end
  end

  always_comb begin
    committed = src;
    if (commit_tv && src.n != 8'd255) begin
      committed.n = src.n + 1'b1;
      committed.st = 18'(add_sat_u(32'(src.st), 32'(commit_t), 18));
      committed.st2 = 28'(add_sat_u(32'(src.st2), 32'(commit_t2), 28));
      committed.sx = 20'(add_sat_s(32'(src.sx), 32'(src.cand_x), 20));
      committed.stx = 30'(add_sat_s(32'(src.stx), 32'(tx), 30));
      committed.sy = 20'(add_sat_s(32'(src.sy), 32'(src.cand_y), 20));
      committed.sty = 30'(add_sat_s(32'(src.sty), 32'(ty), 30));
      committed.sv = 30'(add_sat_u(32'(src.sv), 32'(src.cand_v), 30));
      committed.ssat = 10'(add_sat_u(32'(src.ssat), 32'(src.cand_sats), 10));
    end
    // the candidate goes even when the frame is not committed
    committed.cand_valid = 1'b0;
    committed.cand_sats = '0;
    committed.cand_area = '0;
    committed.cand_x = '0;
    committed.cand_y = '0;
    committed.cand_v = '0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      phase <= '0;
      op <= OP_UPDATE;
      slot_addr <= '0;
      slot_last <= 1'b0;
      mem_en <= 1'b0;
      mem_we <= 1'b0;
      mem_addr <= '0;
      wr_word <= '0;
      commit_step <= 1'b0;
      tx <= '0;
      ty <= '0;
      committing <= 1'b0;
      commit_complete <= 1'b0;
      commit_open <= 1'b0;
      commit_addr <= '0;
      commit_end <= '0;
      commit_t <= '0;
      commit_t2 <= '0;
      commit_tv <= 1'b0;
      clear_addr <= '0;
      clear_issue <= 1'b0;
      fit_addr <= '0;
      fit_issue <= 1'b0;
      upd_area <= '0;
      upd_volume <= '0;
      upd_xoff <= '0;
      upd_y <= '0;
      sweep_active <= 1'b0;
      fit_busy <= 1'b0;
      clear_busy <= 1'b0;
      fit_done <= 1'b0;
      res_valid <= 1'b0;
      res_nozzle <= '0;
      res_vel <= '0;
      res_ang <= '0;
      res_vol <= '0;
      res_fit_valid <= 1'b0;
      res_angle_valid <= 1'b0;
      host_pending <= 1'b0;
      host_inflight <= 1'b0;
      host_k <= '0;
      host_wr <= 1'b0;
      host_addr_q <= '0;
      host_ack <= 1'b0;
      host_error <= 1'b0;
      host_rdata <= '0;
    end else begin
      fit_done <= 1'b0;
      res_valid <= 1'b0;
      host_ack <= 1'b0;
      host_error <= 1'b0;

      // host request, a pulse or a level held until host_ack
      if (host_req && !host_pending && !host_inflight && !host_ack) begin
        host_pending <= 1'b1;
        host_wr <= host_write;
        host_k <= host_addr[2:0];
        host_addr_q <= host_addr[11:3];
      end

      // commands
      if (sweep_start && !fit_busy && !clear_busy) begin
        clear_busy <= 1'b1;
        clear_issue <= 1'b1;
        clear_addr <= '0;
        sweep_active <= 1'b1;
      end
      if (fit_start && !fit_busy && !clear_busy) begin
        fit_busy <= 1'b1;
        fit_issue <= 1'b1;
        fit_addr <= '0;
        sweep_active <= 1'b0;
      end

      // the window is read-only, so a write is answered at once and changes nothing
      if (host_reject) begin
        host_pending <= 1'b0;
        host_ack <= 1'b1;
        host_error <= 1'b1;
      end else if (host_pending && host_wr) begin
        host_pending <= 1'b0;
        host_ack <= 1'b1;
      end

      // slot phases
      if (active) begin
        case (phase)
          2'd0: begin
            phase <= 2'd1;
            mem_en <= 1'b0;
          end
          2'd1: begin
            phase <= 2'd2;
            commit_step <= 1'b0;
          end
          2'd2: begin
            // a commit takes a second compute cycle for its products
            commit_step <= 1'b1;
            tx <= $signed({1'b0, commit_t}) * src.cand_x;
            ty <= $signed({1'b0, commit_t}) * src.cand_y;
            if ((op != OP_FIT || fit_ready) && (op != OP_COMMIT || commit_step)) begin
              phase <= 2'd3;
              mem_we <= 1'b1;
              mem_addr <= slot_addr;
              case (op)
                OP_UPDATE: begin
                  wr_word <= updated;
                  mem_en <= 1'b1;
                end
                OP_COMMIT: begin
                  // nozzles without a candidate keep their word
                  if (src.cand_valid) begin
                    wr_word <= committed;
                    mem_en <= 1'b1;
                  end
                end
                OP_HOST: begin
                  host_ack <= 1'b1;
                  host_rdata <= src[32*host_k +: 32];
                  host_inflight <= 1'b0;
                end
                OP_CLEAR: begin
                  wr_word <= '0;
                  mem_en <= 1'b1;
                end
                default: begin
                  wr_word <= fit_word;
                  mem_en <= 1'b1;
                  res_valid <= 1'b1;
                  res_nozzle <= slot_addr;
                  res_vel <= fit_word[15:0];
                  res_ang <= fit_word[31:16];
                  res_vol <= fit_word[55:32];
                  res_fit_valid <= fit_word[74];
                  res_angle_valid <= fit_word[75];
                end
              endcase
            end
          end
          default: begin
            active <= 1'b0;
            mem_en <= 1'b0;
            mem_we <= 1'b0;
            if (slot_last && op == OP_COMMIT) begin
              commit_complete <= 1'b1;
            end
            if (slot_last && op == OP_CLEAR) begin
              clear_busy <= 1'b0;
            end
            if (slot_last && op == OP_FIT) begin
              fit_busy <= 1'b0;
              fit_done <= 1'b1;
            end
          end
        endcase
      end

      // t squared is first needed three cycles after the commit is taken
      commit_t2 <= commit_t * commit_t;

      // a BIST of the group ends the sweep; commands are then taken and dropped so that
      // blobs are not held up
      if (commit_complete && cmd_valid) begin
        commit_complete <= 1'b0;
        commit_open <= 1'b0;
      end
      if (bist_hold) begin
        sweep_active <= 1'b0;
        committing <= 1'b0;
        commit_complete <= 1'b0;
        commit_open <= 1'b0;
      end

      // next slot, chosen in the last cycle of the current one
      if (decide) begin
        if (host_go) begin
          active <= 1'b1;
          phase <= 2'd0;
          op <= OP_HOST;
          slot_addr <= host_addr_q;
          mem_en <= 1'b1;
          mem_we <= 1'b0;
          mem_addr <= host_addr_q;
          host_pending <= 1'b0;
          host_inflight <= 1'b1;
        end else if (committing) begin
          active <= 1'b1;
          phase <= 2'd0;
          op <= OP_COMMIT;
          slot_addr <= commit_addr;
          mem_en <= 1'b1;
          mem_we <= 1'b0;
          mem_addr <= commit_addr;
          commit_addr <= commit_addr + 1'b1;
          slot_last <= commit_addr == commit_end;
          if (commit_addr == commit_end) begin
            committing <= 1'b0;
          end
        end else if (clear_busy) begin
          // busy lasts until the last write, but no slot may follow the last one
          if (clear_issue) begin
            active <= 1'b1;
            phase <= 2'd0;
            op <= OP_CLEAR;
            slot_addr <= clear_addr;
            slot_last <= clear_addr == 9'd511;
            mem_en <= 1'b0;
            mem_we <= 1'b0;
            clear_addr <= clear_addr + 1'b1;
            clear_issue <= clear_addr != 9'd511;
          end
        end else if (fit_busy) begin
          if (fit_issue) begin
            active <= 1'b1;
            phase <= 2'd0;
            op <= OP_FIT;
            slot_addr <= fit_addr;
            slot_last <= fit_addr == 9'd511;
            mem_en <= 1'b1;
            mem_we <= 1'b0;
            mem_addr <= fit_addr;
            fit_addr <= fit_addr + 1'b1;
            fit_issue <= fit_addr != 9'd511;
          end
        end else if (commit_begin) begin
          committing <= 1'b1;
          commit_open <= 1'b1;
          commit_addr <= cmd.nozzle;
          commit_end <= window_end[9] ? 9'd511 : window_end[8:0];
          commit_t <= cmd.t;
          commit_tv <= cmd.t_valid;
        end else if (cmd_take && sweep_active && !cmd.commit) begin
          active <= 1'b1;
          phase <= 2'd0;
          op <= OP_UPDATE;
          slot_addr <= cmd.nozzle;
          mem_en <= 1'b1;
          mem_we <= 1'b0;
          mem_addr <= cmd.nozzle;
          upd_area <= cmd.area;
          upd_volume <= cmd.volume;
          upd_xoff <= cmd.xoff;
          upd_y <= cmd.y;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // fit: multiply-accumulate, then three divisions on the shared divider

  fit_e fit_state;
  logic [7:0] f_n;
  logic [17:0] f_st;
  logic signed [18:0] f_st_neg;
  logic signed [20:0] f_sx_neg;
  logic signed [20:0] f_sy_neg;
  logic [29:0] f_sv;
  logic [9:0] f_ssat;
  logic signed [39:0] acc_d;
  logic signed [39:0] acc_a;
  logic signed [39:0] acc_b;
  logic signed [39:0] mc_d;
  logic signed [39:0] mc_a;
  logic signed [39:0] mc_b;
  logic [39:0] add_d;
  logic [39:0] add_a;
  logic [39:0] add_b;
  logic carry_d;
  logic carry_a;
  logic carry_b;
  logic [17:0] multiplier;
  logic [4:0] mul_count;
  logic div_start;
  logic signed [47:0] div_num;
  logic signed [39:0] div_den;
  logic div_busy;
  logic div_done;
  logic signed [25:0] div_quotient;
  logic signed [25:0] q_vel;
  logic signed [25:0] q_ang;
  logic signed [25:0] q_vol;
  logic [75:0] result;

  dwa_divider #(
    .NUM_W(48),
    .DEN_W(40),
    .QUO_W(25)
  ) u_divider (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (div_start),
    .numerator  (div_num),
    .denominator(div_den),
    .busy       (div_busy),
    .done       (div_done),
    .quotient   (div_quotient)
  );

  always_comb begin
    case (fit_state)
      F_DIV_VEL: begin
        div_num = 48'(acc_a) <<< 8;
        div_den = acc_d;
      end
      F_DIV_ANG: begin
        div_num = 48'(acc_b) <<< 8;
        div_den = acc_a;
      end
      default: begin
        div_num = 48'(f_sv);
        div_den = 40'(f_n);
      end
    endcase
  end

  // Each accumulator adds in two 20-bit halves: the carry out of the low half goes into the
  // high half one cycle later, and F_CARRY adds the last one.
  assign add_d = multiplier[0] ? mc_d : 40'd0;
  assign add_a = multiplier[0] ? mc_a : 40'd0;
  assign add_b = multiplier[0] ? mc_b : 40'd0;

  assign fit_ready = fit_state == F_DONE;
  assign fit_word = {180'd0, result};

  // result word
  function automatic logic signed [15:0] sat16(input logic signed [25:0] value);
    if (value > 26'sd32767) begin
      sat16 = 16'sd32767;
    end else if (value < -26'sd32768) begin
      sat16 = -16'sd32768;
    end else begin
      sat16 = value[15:0];
    end
  endfunction

  logic fit_valid;
  logic angle_valid;
  logic signed [15:0] vel;
  logic signed [15:0] ang;
  logic [23:0] vol;

  assign fit_valid = f_n >= 8'd2 && acc_d != 40'sd0;
  assign angle_valid = fit_valid && acc_a != 40'sd0;
  assign vel = fit_valid ? sat16(q_vel) : 16'sd0;
  assign ang = angle_valid ? sat16(q_ang) : 16'sd0;
  assign vol = (f_n == 8'd0) ? 24'd0 : (q_vol > 26'sd16777215) ? 24'hFFFFFF : q_vol[23:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_state <= F_IDLE;
      f_n <= '0;
      f_st <= '0;
      f_st_neg <= '0;
      f_sx_neg <= '0;
      f_sy_neg <= '0;
      f_sv <= '0;
      f_ssat <= '0;
      acc_d <= '0;
      acc_a <= '0;
      acc_b <= '0;
      mc_d <= '0;
      mc_a <= '0;
      mc_b <= '0;
      carry_d <= 1'b0;
      carry_a <= 1'b0;
      carry_b <= 1'b0;
      multiplier <= '0;
      mul_count <= '0;
      div_start <= 1'b0;
      q_vel <= '0;
      q_ang <= '0;
      q_vol <= '0;
      result <= '0;
    end else begin
      div_start <= 1'b0;
      case (fit_state)
        F_IDLE: begin
          if (active && phase == 2'd2 && op == OP_FIT) begin
            f_n <= src.n;
            f_st <= src.st;
            f_st_neg <= -$signed({1'b0, src.st});
            f_sx_neg <= -21'(src.sx);
            f_sy_neg <= -21'(src.sy);
            f_sv <= src.sv;
            f_ssat <= src.ssat;
            acc_d <= '0;
            acc_a <= '0;
            acc_b <= '0;
            carry_d <= 1'b0;
            carry_a <= 1'b0;
            carry_b <= 1'b0;
            mc_d <= 40'(src.st2);
            mc_a <= 40'(src.sty);
            mc_b <= 40'(src.stx);
            multiplier <= 18'(src.n);
            mul_count <= 5'd8;
            fit_state <= F_MUL_N;
          end
        end
        // N*St2, N*Sty and N*Stx, then St*(-St), St*(-Sy) and St*(-Sx), LSB first. The second
        // operands were negated at capture, so that both loops only add.
        F_MUL_N, F_MUL_T: begin
          {carry_d, acc_d[19:0]} <= {1'b0, acc_d[19:0]} + {1'b0, add_d[19:0]};
          {carry_a, acc_a[19:0]} <= {1'b0, acc_a[19:0]} + {1'b0, add_a[19:0]};
          {carry_b, acc_b[19:0]} <= {1'b0, acc_b[19:0]} + {1'b0, add_b[19:0]};
          acc_d[39:20] <= acc_d[39:20] + add_d[39:20] + 20'(carry_d);
          acc_a[39:20] <= acc_a[39:20] + add_a[39:20] + 20'(carry_a);
          acc_b[39:20] <= acc_b[39:20] + add_b[39:20] + 20'(carry_b);
          mc_d <= mc_d <<< 1;
          mc_a <= mc_a <<< 1;
          mc_b <= mc_b <<< 1;
          multiplier <= multiplier >> 1;
          mul_count <= mul_count - 1'b1;
          if (mul_count == 5'd1 && fit_state == F_MUL_N) begin
            mc_d <= 40'(f_st_neg);
            mc_a <= 40'(f_sy_neg);
            mc_b <= 40'(f_sx_neg);
            multiplier <= f_st;
            mul_count <= 5'd18;
            fit_state <= F_MUL_T;
          end else if (mul_count == 5'd1) begin
            fit_state <= F_CARRY;
          end
        end
        F_CARRY: begin
          acc_d[39:20] <= acc_d[39:20] + 20'(carry_d);
          acc_a[39:20] <= acc_a[39:20] + 20'(carry_a);
          acc_b[39:20] <= acc_b[39:20] + 20'(carry_b);
          carry_d <= 1'b0;
          carry_a <= 1'b0;
          carry_b <= 1'b0;
          fit_state <= F_DIV_VEL;
          div_start <= 1'b1;
        end
        F_DIV_VEL: begin
          if (div_done) begin
            q_vel <= div_quotient;
            fit_state <= F_DIV_ANG;
            div_start <= 1'b1;
          end
        end
        F_DIV_ANG: begin
          if (div_done) begin
            q_ang <= div_quotient;
            fit_state <= F_DIV_VOL;
            div_start <= 1'b1;
          end
        end
        F_DIV_VOL: begin
          if (div_done) begin
            q_vol <= div_quotient;
            fit_state <= F_RESULT;
          end
        end
        F_RESULT: begin
          result <= {angle_valid, fit_valid, f_ssat, f_n, vol, ang, vel};
          fit_state <= F_DONE;
        end
        default: begin
          if (phase == 2'd2) begin
            fit_state <= F_IDLE;
          end
        end
      endcase
    end
  end

  // the slot engine only starts the divider when it is free
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) div_start |-> !div_busy);

  // no fit or clear slot runs after its command has ended
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   active && op == OP_FIT |-> fit_busy);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   active && op == OP_CLEAR |-> clear_busy);

endmodule
