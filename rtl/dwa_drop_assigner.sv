// Drop assigner: turns closed blobs into drop records and trajectory candidates
//
// Blobs move through a lock-step pipeline of 4-cycle slots. The first two slots divide
// 16*sum_wx and 16*sum_wy by sum_w, two quotient bits a cycle each, the third divides the
// offset from ORIGIN16 by the pitch to find the nozzle, and the last one sends the 3-beat
// record and the candidate. Frame-end tokens take the same path, so a frame's end record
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

  function automatic centroid_t centroid_two(input centroid_t c, input logic [25:0] divisor);
    logic [41:0] x1, x2, y1, y2;
    x1 = centroid_step(c.rem_x, c.bits_x, divisor);
    x2 = centroid_step(x1[41:16], x1[15:0], divisor);
    y1 = centroid_step(c.rem_y, c.bits_y, divisor);
    y2 = centroid_step(y1[41:16], y1[15:0], divisor);
    centroid_two = {x2, y2};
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

  logic slot_active;
  logic [1:0] phase;
  logic slot_start;

  logic s1_valid;
  item_t s1_item;
  centroid_t s1_div;
  logic s2_valid;
  item_t s2_item;
  centroid_t s2_div;
  logic s3_valid;
  item_t s3_item;
  logic [15:0] s3_cx16;
  logic [15:0] s3_cy16;
  logic [19:0] s3_div;
  logic [11:0] s3_pitch;
  logic s3_below;
  logic signed [11:0] s3_y;

  logic p4_valid;
  logic p4_done;

  // a slot starts only when the last stage can hand over to an empty output register
  assign blob_ready = !slot_active && (!s3_valid || !p4_valid);
  assign slot_start = blob_ready && (blob_valid || s1_valid || s2_valid || s3_valid);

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

  // stage 1: quotient bits 15..8 of both centroids
  item_t in_item;
  centroid_t in_div;

  always_comb begin
    in_item.frame_end = blob.frame_end;
    in_item.last_row = blob.last_row;
    in_item.tag = cfg_in_ptr;
    in_item.unlabeled = blob.unlabeled;
    in_item.area = blob.record.area;
    in_item.sum_w = blob.record.sum_w;
    in_item.sum_w2 = blob.record.sum_w2;
    in_item.ymin = blob.record.ymin;
    in_item.ymax = blob.record.ymax;
    in_item.sat = blob.record.sat;
    in_item.ovf = blob.record.ovf;
    in_div.rem_x = {5'd0, blob.record.sum_wx[32:12]};
    in_div.bits_x = {blob.record.sum_wx[11:0], 4'd0};
    in_div.rem_y = {5'd0, blob.record.sum_wy[32:12]};
    in_div.bits_y = {blob.record.sum_wy[11:0], 4'd0};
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
      s1_valid <= 1'b0;
      s1_item <= '0;
      s1_div <= '0;
    end else if (slot_start) begin
      s1_valid <= blob_valid;
      s1_item <= in_item;
      s1_div <= centroid_two(in_div, in_item.sum_w);
    end else if (slot_active) begin
      s1_div <= centroid_two(s1_div, s1_item.sum_w);
    end
  end

  // stage 2: quotient bits 7..0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_item <= '0;
      s2_div <= '0;
    end else if (slot_start) begin
      s2_valid <= s1_valid;
      s2_item <= s1_item;
      s2_div <= centroid_two(s1_div, s1_item.sum_w);
    end else if (slot_active) begin
      s2_div <= centroid_two(s2_div, s2_item.sum_w);
    end
  end

  // stage 3: nozzle quotient and offset remainder, y from the row centroid
  logic [11:0] s2_pitch;
  logic [16:0] offset;
  logic [12:0] y_full;
  logic signed [11:0] y_value;

  assign s2_pitch = cfg_mem[s2_item.tag].pitch;
  assign offset = {1'b0, s2_div.bits_x} - {1'b0, cfg_mem[s2_item.tag].origin};
  assign y_full = {1'b0, s2_div.bits_y[15:4]} - {2'b0, cfg_mem[s2_item.tag].y_origin};

  always_comb begin
    if ($signed(y_full) > 13'sd2047) begin
      y_value = 12'sd2047;
    end else begin
      y_value = y_full[11:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_item <= '0;
      s3_cx16 <= '0;
      s3_cy16 <= '0;
      s3_div <= '0;
      s3_pitch <= '0;
      s3_below <= 1'b0;
      s3_y <= '0;
    end else if (slot_start) begin
      s3_valid <= s2_valid;
      s3_item <= s2_item;
      s3_cx16 <= s2_div.bits_x;
      s3_cy16 <= s2_div.bits_y;
      s3_div <= nozzle_step(nozzle_step({4'd0, offset[15:0]}, s2_pitch), s2_pitch);
      s3_pitch <= s2_pitch;
      s3_below <= offset[16];
      s3_y <= y_value;
    end else if (slot_active) begin
      s3_div <= nozzle_step(nozzle_step(s3_div, s3_pitch), s3_pitch);
    end
  end

  // stage 4: window check, record fields and candidate
  logic [9:0] nozzle_sum;
  logic outside;
  logic [11:0] xoff;

  assign nozzle_sum = {1'b0, cfg_mem[s3_item.tag].base} + {2'b0, s3_div[7:0]};
  assign outside = s3_below || s3_div[7] || nozzle_sum[9];
  assign xoff = s3_div[19:8] - {1'b0, s3_pitch[11:1]};

  logic p4_frame_end;
  logic [2:0] p4_tag;
  logic [15:0] p4_unlabeled;
  logic p4_sat;
  logic p4_ovf;
  logic p4_last_row;
  logic p4_outside;
  logic [8:0] p4_nozzle;
  logic [15:0] p4_cx16;
  logic [15:0] p4_cy16;
  logic [17:0] p4_area;
  logic [25:0] p4_sum_w;
  logic [25:0] p4_sum_w2;
  logic [10:0] p4_ymin;
  logic [10:0] p4_ymax;
  logic signed [11:0] p4_xoff;
  logic signed [11:0] p4_y;
  logic [1:0] p4_beat;
  logic p4_beats_sent;
  logic p4_cmd_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p4_frame_end <= 1'b0;
      p4_tag <= '0;
      p4_unlabeled <= '0;
      p4_sat <= 1'b0;
      p4_ovf <= 1'b0;
      p4_last_row <= 1'b0;
      p4_outside <= 1'b0;
      p4_nozzle <= '0;
      p4_cx16 <= '0;
      p4_cy16 <= '0;
      p4_area <= '0;
      p4_sum_w <= '0;
      p4_sum_w2 <= '0;
      p4_ymin <= '0;
      p4_ymax <= '0;
      p4_xoff <= '0;
      p4_y <= '0;
    end else if (slot_start && s3_valid) begin
      p4_frame_end <= s3_item.frame_end;
      p4_tag <= s3_item.tag;
      p4_unlabeled <= s3_item.unlabeled;
      p4_sat <= s3_item.sat;
      p4_ovf <= s3_item.ovf;
      p4_last_row <= s3_item.last_row;
      p4_outside <= outside && !s3_item.sat;
      p4_nozzle <= (outside || s3_item.sat) ? NO_NOZZLE : nozzle_sum[8:0];
      p4_cx16 <= s3_cx16;
      p4_cy16 <= s3_cy16;
      p4_area <= s3_item.area;
      p4_sum_w <= s3_item.sum_w;
      p4_sum_w2 <= s3_item.sum_w2;
      p4_ymin <= s3_item.ymin;
      p4_ymax <= s3_item.ymax;
      p4_xoff <= xoff;
      p4_y <= s3_y;
    end
  end

  // ------------------------------------------------------------------
  // record and command output

  logic [15:0] p4_frame;
  logic [15:0] p4_delay;
  logic [8:0] p4_base;
  logic [15:0] p4_first_delay;
  logic p4_go;
  logic restart_pending;
  logic [19:0] frame_drops;
  logic [15:0] frame_sat_blobs;
  logic [15:0] t_full;
  logic [7:0] drop_flags;
  logic [7:0] end_flags;
  logic beat_take;
  logic traj_take;

  assign p4_frame = cfg_mem[p4_tag].frame;
  assign p4_delay = cfg_mem[p4_tag].delay;
  assign p4_base = cfg_mem[p4_tag].base;
  assign p4_first_delay = cfg_mem[p4_tag].first_delay;
  assign p4_go = p4_valid && (!p4_frame_end || info_have);
  assign t_full = info_head.delay - p4_first_delay;
  assign drop_flags = {3'd0, p4_last_row, p4_outside, restart_pending, p4_ovf, p4_sat};
  assign end_flags = {2'd0, t_full > 16'd1023, 2'd0, restart_pending, 1'b0, info_head.short_frame};

  // a frame-end record waits for its commit, so the frame is in the sums once it has left
  assign beat_valid = p4_go && !p4_beats_sent && !(p4_frame_end && p4_cmd_pending);
  assign beat_last = p4_beat == 2'd2;
  assign beat_take = beat_valid && beat_ready;

  always_comb begin
    beat_data = '0;
    if (p4_frame_end) begin
      case (p4_beat)
        2'd0: beat_data = {4'd2, end_flags, info_head.frame, info_head.delay, frame_drops};
        2'd1: beat_data = {p4_unlabeled, info_head.short_rows, info_head.long_rows,
                           info_head.mistag_rows, frame_sat_blobs, 8'd0};
        default: beat_data = {4'd0, info_head.rows, 48'd0};
      endcase
    end else begin
      case (p4_beat)
        2'd0: beat_data = {4'd1, drop_flags, p4_frame, p4_delay, p4_nozzle, p4_ymin};
        2'd1: beat_data = p4_sat ? {53'd0, p4_ymax} : {p4_cx16, p4_cy16, p4_area, 3'd0, p4_ymax};
        default: beat_data = p4_sat ? 64'd0 : {p4_sum_w, p4_sum_w2, 12'd0};
      endcase
    end
  end

  // the candidate, or the commit of the frame
  assign traj_valid = p4_go && p4_cmd_pending;
  assign traj_take = traj_valid && traj_ready;

  always_comb begin
    traj_cmd = '0;
    if (p4_frame_end) begin
      traj_cmd.commit = 1'b1;
      traj_cmd.nozzle = p4_base;
      traj_cmd.t = t_full[9:0];
      traj_cmd.t_valid = t_full <= 16'd1023;
    end else begin
      traj_cmd.nozzle = p4_nozzle;
      traj_cmd.area = (p4_area > 18'd65535) ? 16'hFFFF : p4_area[15:0];
      traj_cmd.xoff = p4_xoff;
      traj_cmd.y = p4_y;
      traj_cmd.volume = p4_sum_w2[25:8];
    end
  end

  assign p4_done = p4_go && (p4_beats_sent || (beat_take && beat_last))
                   && (!p4_cmd_pending || traj_take);
  assign info_pop = p4_done && p4_frame_end;
  assign cfg_release = info_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p4_valid <= 1'b0;
      p4_beat <= '0;
      p4_beats_sent <= 1'b0;
      p4_cmd_pending <= 1'b0;
      restart_pending <= 1'b1;
      frame_drops <= '0;
      frame_sat_blobs <= '0;
      drop_done <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      drop_done <= p4_done && !p4_frame_end;
      frame_done <= p4_done && p4_frame_end;
      if (slot_start && s3_valid) begin
        p4_valid <= 1'b1;
        p4_beat <= '0;
        p4_beats_sent <= 1'b0;
        // only windowed, unsaturated blobs and frame ends reach the trajectory unit
        p4_cmd_pending <= s3_item.frame_end || !(outside || s3_item.sat);
      end else begin
        if (p4_done) begin
          p4_valid <= 1'b0;
        end
        if (beat_take) begin
          p4_beat <= p4_beat + 1'b1;
          if (beat_last) begin
            p4_beats_sent <= 1'b1;
          end
        end
        if (traj_take) begin
          p4_cmd_pending <= 1'b0;
        end
      end
      if (beat_take && p4_beat == 2'd0) begin
        restart_pending <= 1'b0;
      end
      if (p4_done) begin
        if (p4_frame_end) begin
          frame_drops <= '0;
          frame_sat_blobs <= '0;
        end else begin
          if (frame_drops != 20'hFFFFF) begin
            frame_drops <= frame_drops + 1'b1;
          end
          if (p4_sat && frame_sat_blobs != 16'hFFFF) begin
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
