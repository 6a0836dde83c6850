// Drop assigner: turns closed blobs into drop records and trajectory candidates
//
// Blobs move through a lock-step pipeline of 4-cycle slots. The first slot only holds the
// blob as it arrives from the moment store, the next four divide 16*sum_wx and 16*sum_wy by
// sum_w, one quotient bit a cycle each, the sixth takes the offset from ORIGIN16 and the row,
// the seventh divides the offset by the pitch to find the nozzle, and the last one sends the
// 3-beat record and the candidate. Frame-end tokens take the same path, so a frame's end record
// always follows its drop records. The window registers are sampled on frame_start into a
// small queue, because blobs of one frame are still in flight when the next frame starts.
module dwa_drop_assigner
  import dwa_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // frame start from the camera interface, with the window registers
  input  logic               frame_start,
  input  logic [15:0]        start_frame,
  input  logic [15:0]        start_delay,
  input  logic [8:0]         nozzle_base,
  input  logic [15:0]        origin16,
  input  logic [11:0]        pitch16,
  input  logic [10:0]        y_origin,
  input  logic [15:0]        first_delay,

  // closed blobs and frame-end tokens
  input  logic               blob_valid,
  output logic               blob_ready,
  input  blob_t              blob,
  output logic               free_valid,
  output logic [8:0]         free_label,

  // frame bookkeeping, pushed when a frame ends
  input  logic               info_valid,
  output logic               info_ready,
  input  frame_info_t        info,

  // record beats to the output skid buffer
  output logic               beat_valid,
  input  logic               beat_ready,
  output logic [63:0]        beat_data,
  output logic               beat_last,

  // candidates and frame commits
  output logic               traj_valid,
  input  logic               traj_ready,
  output traj_cmd_t          traj_cmd,

  // event pulses for the counters
  output logic               drop_done,
  output logic               frame_done
);

  localparam int CFG_DEPTH = 8;
  localparam int INFO_DEPTH = 4;

  // per-frame settings
  typedef struct packed {
    logic [15:0] frame;
    logic [15:0] delay;
    logic [8:0]  base;
    logic [15:0] origin;
    logic [11:0] pitch;
    logic [10:0] y_origin;
    logic [15:0] first_delay;
  } frame_cfg_t;

  // blob fields carried down the pipeline
  typedef struct packed {
    logic        frame_end;
    logic        last_row;
    logic [2:0]  tag;
    logic [15:0] unlabeled;
    logic [17:0] area;
    logic [25:0] sum_w;
    logic [25:0] sum_w2;
    logic [10:0] ymin;
    logic [10:0] ymax;
    logic        sat;
    logic        ovf;
  } item_t;

  // centroid division state: remainder and a register that shifts dividend bits out
  // at the top while quotient bits enter at the bottom
  typedef struct packed {
    logic [25:0] rem_x;
    logic [15:0] bits_x;
    logic [25:0] rem_y;
    logic [15:0] bits_y;
  } centroid_t;

  function automatic logic [41:0] centroid_step(input logic [25:0] rem, input logic [15:0] bits,
                                                input logic [25:0] divisor);
    logic [26:0] trial;
    logic take;
    trial = {rem, bits[15]};
    take = trial >= {1'b0, divisor};
    centroid_step = {take ? 26'(trial - {1'b0, divisor}) : trial[25:0], bits[14:0], take};
  endfunction

  function automatic centroid_t centroid_one(input centroid_t c, input logic [25:0] divisor);
    logic [41:0] x, y;
    x = centroid_step(c.rem_x, c.bits_x, divisor);
    y = centroid_step(c.rem_y, c.bits_y, divisor);
    centroid_one = {x, y};
  endfunction

  // nozzle division: 12-bit remainder, dividend bits out and quotient bits in
  function automatic logic [19:0] nozzle_step(input logic [19:0] state, input logic [11:0] divisor);
    logic [12:0] trial;
    logic take;
    trial = {state[19:8], state[7]};
    take = trial >= {1'b0, divisor};
    nozzle_step = {take ? 12'(trial - {1'b0, divisor}) : trial[11:0], state[6:0], take};
  endfunction

  // ------------------------------------------------------------------
  // frame settings queue, written at frame start, freed after the frame-end record

  frame_cfg_t cfg_mem [CFG_DEPTH];
  logic [2:0] cfg_wr_ptr;
  logic [2:0] cfg_in_ptr;
  logic [2:0] cfg_out_ptr;
  logic cfg_release;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_wr_ptr <= '0;
      cfg_out_ptr <= '0;
      for (int i = 0; i < CFG_DEPTH; i++) begin
        cfg_mem[i] <= '0;
      end
    end else begin
      if (frame_start) begin
        cfg_mem[cfg_wr_ptr].frame <= start_frame;
        cfg_mem[cfg_wr_ptr].delay <= start_delay;
        cfg_mem[cfg_wr_ptr].base <= nozzle_base;
        cfg_mem[cfg_wr_ptr].origin <= origin16;
        cfg_mem[cfg_wr_ptr].pitch <= (pitch16 < 12'd256) ? 12'd256 : pitch16;
        cfg_mem[cfg_wr_ptr].y_origin <= y_origin;
        cfg_mem[cfg_wr_ptr].first_delay <= first_delay;
        cfg_wr_ptr <= cfg_wr_ptr + 1'b1;
      end
      if (cfg_release) begin
        cfg_out_ptr <= cfg_out_ptr + 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // frame info FIFO

  frame_info_t info_mem [INFO_DEPTH];
  logic [2:0] info_wr_ptr;
  logic [2:0] info_rd_ptr;
  logic info_have;
  logic info_pop;
  frame_info_t info_head;

  assign info_ready = (info_wr_ptr - info_rd_ptr) != 3'd4;
  assign info_have = info_wr_ptr != info_rd_ptr;
  assign info_head = info_mem[info_rd_ptr[1:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      info_wr_ptr <= '0;
      info_rd_ptr <= '0;
      for (int i = 0; i < INFO_DEPTH; i++) begin
        info_mem[i] <= '0;
      end
    end else begin
      if (info_valid && info_ready) begin
        info_mem[info_wr_ptr[1:0]] <= info;
        info_wr_ptr <= info_wr_ptr + 1'b1;
      end
      if (info_pop) begin
        info_rd_ptr <= info_rd_ptr + 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // slot pipeline

  localparam int DIV_STAGES = 4;

  logic slot_active;
  logic [1:0] phase;
  logic slot_start;

  logic in_valid;
  item_t in_item;
  centroid_t in_div;
  logic [DIV_STAGES:1] div_valid;
  item_t div_item [1:DIV_STAGES];
  centroid_t div_state [1:DIV_STAGES];
  logic off_valid;
  item_t off_item;
  logic [15:0] off_cx16;
  logic [15:0] off_cy16;
  logic [16:0] off_offset;
  logic [11:0] off_pitch;
  logic [8:0] off_base;
  logic signed [11:0] off_y;
  logic nozzle_valid;
  item_t nozzle_item;
  logic [15:0] nozzle_cx16;
  logic [15:0] nozzle_cy16;
  logic [19:0] nozzle_div;
  logic [11:0] nozzle_pitch;
  logic [8:0] nozzle_window_base;
  logic nozzle_below;
  logic signed [11:0] nozzle_y;

  logic out_valid;
  logic out_done;

  // a slot starts only when the last stage can hand over to an empty output register
  assign blob_ready = !slot_active && (!nozzle_valid || !out_valid);
  assign slot_start = blob_ready && (blob_valid || in_valid || (|div_valid) || off_valid || nozzle_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_active <= 1'b0;
      phase <= '0;
    end else if (slot_start) begin
      slot_active <= 1'b1;
      phase <= 2'd1;
    end else if (slot_active) begin
      phase <= phase + 1'b1;
      if (phase == 2'd3) begin
        slot_active <= 1'b0;
      end
    end
  end

  // input slot
  // The blob crosses from the moment store straight into these registers, so that long wire
  // has the whole cycle to itself.
  item_t blob_item;
  centroid_t blob_div;

  always_comb begin
    blob_item.frame_end = blob.frame_end;
    blob_item.last_row = blob.last_row;
    blob_item.tag = cfg_in_ptr;
    blob_item.unlabeled = blob.unlabeled;
    blob_item.area = blob.record.area;
    blob_item.sum_w = blob.record.sum_w;
    blob_item.sum_w2 = blob.record.sum_w2;
    blob_item.ymin = blob.record.ymin;
    blob_item.ymax = blob.record.ymax;
    blob_item.sat = blob.record.sat;
    blob_item.ovf = blob.record.ovf;
    blob_div.rem_x = {5'd0, blob.record.sum_wx[32:12]};
    blob_div.bits_x = {blob.record.sum_wx[11:0], 4'd0};
    blob_div.rem_y = {5'd0, blob.record.sum_wy[32:12]};
    blob_div.bits_y = {blob.record.sum_wy[11:0], 4'd0};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_in_ptr <= '0;
      free_valid <= 1'b0;
      free_label <= '0;
    end else begin
      free_valid <= slot_start && blob_valid && !blob.frame_end;
      if (slot_start && blob_valid) begin
        free_label <= blob.label;
        if (blob.frame_end) begin
          cfg_in_ptr <= cfg_in_ptr + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_item <= '0;
      in_div <= '0;
    end else if (slot_start) begin
      in_valid <= blob_valid;
      in_item <= blob_item;
      in_div <= blob_div;
    end
  end

  // centroid slots: four quotient bits each, most significant first
  logic [DIV_STAGES:1] div_valid_in;
  item_t div_item_in [1:DIV_STAGES];
  centroid_t div_state_in [1:DIV_STAGES];

  assign div_valid_in[1] = in_valid;
  assign div_item_in[1] = in_item;
  assign div_state_in[1] = in_div;

  for (genvar k = 1; k <= DIV_STAGES; k++) begin : g_div
    if (k > 1) begin : g_chain
      assign div_valid_in[k] = div_valid[k-1];
      assign div_item_in[k] = div_item[k-1];
      assign div_state_in[k] = div_state[k-1];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        div_valid[k] <= 1'b0;
        div_item[k] <= '0;
        div_state[k] <= '0;
      end else if (slot_start) begin
        div_valid[k] <= div_valid_in[k];
        div_item[k] <= div_item_in[k];
        div_state[k] <= centroid_one(div_state_in[k], div_item_in[k].sum_w);
      end else if (slot_active) begin
        div_state[k] <= centroid_one(div_state[k], div_item[k].sum_w);
      end
    end
  end

  // window of the frame, read while the blob is in the last centroid slot
  logic [15:0] div_origin;
  logic [10:0] div_y_origin;
  logic [11:0] div_pitch;
  logic [8:0] div_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      div_origin <= '0;
      div_y_origin <= '0;
      div_pitch <= '0;
      div_base <= '0;
    end else if (slot_start) begin
      div_origin <= cfg_mem[div_item_in[DIV_STAGES].tag].origin;
      div_y_origin <= cfg_mem[div_item_in[DIV_STAGES].tag].y_origin;
      div_pitch <= cfg_mem[div_item_in[DIV_STAGES].tag].pitch;
      div_base <= cfg_mem[div_item_in[DIV_STAGES].tag].base;
    end
  end

  // offset slot: offset from the window origin, y from the row centroid
  item_t div_last_item;
  logic [15:0] div_last_x;
  logic [15:0] div_last_y;
  logic [12:0] y_full;
  logic signed [11:0] y_value;

  assign div_last_item = div_item[DIV_STAGES];
  assign div_last_x = div_state[DIV_STAGES].bits_x;
  assign div_last_y = div_state[DIV_STAGES].bits_y;
  assign y_full = {1'b0, div_last_y[15:4]} - {2'b0, div_y_origin};

  always_comb begin
    if ($signed(y_full) > 13'sd2047) begin
      y_value = 12'sd2047;
    end else begin
      y_value = y_full[11:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      off_valid <= 1'b0;
      off_item <= '0;
      off_cx16 <= '0;
      off_cy16 <= '0;
      off_offset <= '0;
      off_pitch <= '0;
      off_base <= '0;
      off_y <= '0;
    end else if (slot_start) begin
      off_valid <= div_valid[DIV_STAGES];
      off_item <= div_last_item;
      off_cx16 <= div_last_x;
      off_cy16 <= div_last_y;
      off_offset <= {1'b0, div_last_x} - {1'b0, div_origin};
      off_pitch <= div_pitch;
      off_base <= div_base;
      off_y <= y_value;
    end
  end

  // nozzle slot: nozzle quotient and offset remainder, two bits a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nozzle_valid <= 1'b0;
      nozzle_item <= '0;
      nozzle_cx16 <= '0;
      nozzle_cy16 <= '0;
      nozzle_div <= '0;
      nozzle_pitch <= '0;
      nozzle_window_base <= '0;
      nozzle_below <= 1'b0;
      nozzle_y <= '0;
    end else if (slot_start) begin
      nozzle_valid <= off_valid;
      nozzle_item <= off_item;
      nozzle_cx16 <= off_cx16;
      nozzle_cy16 <= off_cy16;
      nozzle_div <= nozzle_step(nozzle_step({4'd0, off_offset[15:0]}, off_pitch), off_pitch);
      nozzle_pitch <= off_pitch;
      nozzle_window_base <= off_base;
      nozzle_below <= off_offset[16];
      nozzle_y <= off_y;
    end else if (slot_active) begin
      nozzle_div <= nozzle_step(nozzle_step(nozzle_div, nozzle_pitch), nozzle_pitch);
    end
  end

  // output slot: window check, record fields and candidate
  logic [9:0] nozzle_sum;
  logic outside;
  logic [11:0] xoff;

  assign nozzle_sum = {1'b0, nozzle_window_base} + {2'b0, nozzle_div[7:0]};
  assign outside = nozzle_below || nozzle_div[7] || nozzle_sum[9];
  assign xoff = nozzle_div[19:8] - {1'b0, nozzle_pitch[11:1]};

  logic out_frame_end;
  logic [15:0] out_frame;
  logic [15:0] out_delay;
  logic [8:0] out_base;
  logic [15:0] out_first_delay;
  logic [15:0] out_unlabeled;
  logic out_sat;
  logic out_ovf;
  logic out_last_row;
  logic out_outside;
  logic [8:0] out_nozzle;
  logic [15:0] out_cx16;
  logic [15:0] out_cy16;
  logic [17:0] out_area;
  logic [25:0] out_sum_w;
  logic [25:0] out_sum_w2;
  logic [10:0] out_ymin;
  logic [10:0] out_ymax;
  logic signed [11:0] out_xoff;
  logic signed [11:0] out_y;
  logic [1:0] out_beat;
  logic out_beats_sent;
  logic out_cmd_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_frame_end <= 1'b0;
      out_frame <= '0;
      out_delay <= '0;
      out_base <= '0;
      out_first_delay <= '0;
      out_unlabeled <= '0;
      out_sat <= 1'b0;
      out_ovf <= 1'b0;
      out_last_row <= 1'b0;
      out_outside <= 1'b0;
      out_nozzle <= '0;
      out_cx16 <= '0;
      out_cy16 <= '0;
      out_area <= '0;
      out_sum_w <= '0;
      out_sum_w2 <= '0;
      out_ymin <= '0;
      out_ymax <= '0;
      out_xoff <= '0;
      out_y <= '0;
    end else if (slot_start && nozzle_valid) begin
      out_frame_end <= nozzle_item.frame_end;
      out_frame <= cfg_mem[nozzle_item.tag].frame;
      out_delay <= cfg_mem[nozzle_item.tag].delay;
      out_base <= cfg_mem[nozzle_item.tag].base;
      out_first_delay <= cfg_mem[nozzle_item.tag].first_delay;
      out_unlabeled <= nozzle_item.unlabeled;
      out_sat <= nozzle_item.sat;
      out_ovf <= nozzle_item.ovf;
      out_last_row <= nozzle_item.last_row;
      out_outside <= outside && !nozzle_item.sat;
      out_nozzle <= (outside || nozzle_item.sat) ? NO_NOZZLE : nozzle_sum[8:0];
      out_cx16 <= nozzle_cx16;
      out_cy16 <= nozzle_cy16;
      out_area <= nozzle_item.area;
      out_sum_w <= nozzle_item.sum_w;
      out_sum_w2 <= nozzle_item.sum_w2;
      out_ymin <= nozzle_item.ymin;
      out_ymax <= nozzle_item.ymax;
      out_xoff <= xoff;
      out_y <= nozzle_y;
    end
  end

  // ------------------------------------------------------------------
  // record and command output

  logic out_go;
  logic restart_pending;
  logic [19:0] frame_drops;
  logic [15:0] frame_sat_blobs;
  logic [15:0] t_full;
  logic [7:0] drop_flags;
  logic [7:0] end_flags;
  logic beat_take;
  logic cmd_load;

  assign out_go = out_valid && (!out_frame_end || info_have);
  assign t_full = info_head.delay - out_first_delay;
  assign drop_flags = {3'd0, out_last_row, out_outside, restart_pending, out_ovf, out_sat};
  assign end_flags = {2'd0, t_full > 16'd1023, 2'd0, restart_pending, 1'b0, info_head.short_frame};

  // a frame-end record waits until the trajectory unit has taken its commit, so the frame is
  // in the sums once it has left
  assign beat_valid = out_go && !out_beats_sent && !(out_frame_end && (out_cmd_pending || traj_valid));
  assign beat_last = out_beat == 2'd2;
  assign beat_take = beat_valid && beat_ready;

  always_comb begin
    beat_data = '0;
    if (out_frame_end) begin
      case (out_beat)
        2'd0: beat_data = {4'd2, end_flags, info_head.frame, info_head.delay, frame_drops};
        2'd1: beat_data = {out_unlabeled, info_head.short_rows, info_head.long_rows,
                           info_head.mistag_rows, frame_sat_blobs, 8'd0};
        default: beat_data = {4'd0, info_head.rows, 48'd0};
      endcase
    end else begin
      case (out_beat)
        2'd0: beat_data = {4'd1, drop_flags, out_frame, out_delay, out_nozzle, out_ymin};
        2'd1: beat_data = out_sat ? {53'd0, out_ymax} : {out_cx16, out_cy16, out_area, 3'd0, out_ymax};
        default: beat_data = out_sat ? 64'd0 : {out_sum_w, out_sum_w2, 12'd0};
      endcase
    end
  end

  // the candidate, or the commit of the frame
  // The command leaves from its own register, so neither the trajectory unit's ready nor its
  // decoding shares a cycle with the logic here.
  traj_cmd_t cmd_next;

  assign cmd_load = out_go && out_cmd_pending && !traj_valid;

  always_comb begin
    cmd_next = '0;
    if (out_frame_end) begin
      cmd_next.commit = 1'b1;
      cmd_next.nozzle = out_base;
      cmd_next.t = t_full[9:0];
      cmd_next.t_valid = t_full <= 16'd1023;
    end else begin
      cmd_next.nozzle = out_nozzle;
      cmd_next.area = (out_area > 18'd65535) ? 16'hFFFF : out_area[15:0];
      cmd_next.xoff = out_xoff;
      cmd_next.y = out_y;
      cmd_next.volume = out_sum_w2[25:8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      traj_valid <= 1'b0;
      traj_cmd <= '0;
    end else if (cmd_load) begin
      traj_valid <= 1'b1;
      traj_cmd <= cmd_next;
    end else if (traj_ready) begin
      traj_valid <= 1'b0;
    end
  end

  assign out_done = out_go && (out_beats_sent || (beat_take && beat_last))
                   && (!out_cmd_pending || cmd_load);
  assign info_pop = out_done && out_frame_end;
  assign cfg_release = info_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_beat <= '0;
      out_beats_sent <= 1'b0;
      out_cmd_pending <= 1'b0;
      restart_pending <= 1'b1;
      frame_drops <= '0;
      frame_sat_blobs <= '0;
      drop_done <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      drop_done <= out_done && !out_frame_end;
      frame_done <= out_done && out_frame_end;
      if (slot_start && nozzle_valid) begin
        out_valid <= 1'b1;
        out_beat <= '0;
        out_beats_sent <= 1'b0;
        // only windowed, unsaturated blobs and frame ends reach the trajectory unit
        out_cmd_pending <= nozzle_item.frame_end || !(outside || nozzle_item.sat);
      end else begin
        if (out_done) begin
          out_valid <= 1'b0;
        end
        if (beat_take) begin
          out_beat <= out_beat + 1'b1;
          if (beat_last) begin
            out_beats_sent <= 1'b1;
          end
        end
        if (cmd_load) begin
          out_cmd_pending <= 1'b0;
        end
      end
      if (beat_take && out_beat == 2'd0) begin
        restart_pending <= 1'b0;
      end
      if (out_done) begin
        if (out_frame_end) begin
          frame_drops <= '0;
          frame_sat_blobs <= '0;
        end else begin
          if (frame_drops != 20'hFFFFF) begin
            frame_drops <= frame_drops + 1'b1;
          end
          if (out_sat && frame_sat_blobs != 16'hFFFF) begin
            frame_sat_blobs <= frame_sat_blobs + 1'b1;
          end
        end
      end
    end
  end

  // queues never overrun: the camera interface starts at most five frames ahead
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   frame_start |-> (3'(cfg_wr_ptr - cfg_out_ptr) != 3'(CFG_DEPTH - 1)));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   (slot_start && blob_valid) |-> (cfg_in_ptr != cfg_wr_ptr));

endmodule
