// Run builder: cuts the lanes' foreground into runs, sums each run's weights and intensity
// products, and queues the runs and one row-end token per row for the labeler. A sub-beat
// stays in the lanes' last stage until every run that ends in it has been sent, one run a
// cycle, so a sub-beat takes max(1, runs ending in it) cycles. A run still open at the right
// edge of a sub-beat is kept as a partial sum and completed by a later sub-beat.
module dwa_run_builder #(
  parameter int LANES = 16,
  parameter int DEPTH = 64
) (
  input  logic clk,
  input  logic rst_n,

  input  logic lane_valid,
  input  dwa_pkg::pixel_t [LANES-1:0] lane_pixels,
  input  logic [10:0] lane_x,
  input  logic lane_row_last,
  input  logic lane_frame_last,

  input  logic [LANES-1:0] early_fg,
  input  logic early_row_last,

  output logic advance,

  output logic run_valid,
  input  logic run_ready,
  output dwa_pkg::run_t run,

  output logic idle
);

  import dwa_pkg::*;

  localparam int INDEX_BITS = $clog2(LANES);
  localparam int SEG_W_BITS = WEIGHT_BITS + INDEX_BITS;
  localparam int SEG_WX_BITS = WX_BITS + INDEX_BITS;
  localparam int PTR_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = PTR_BITS + 1;
  localparam int CYCLE_BITS = $clog2(LANES / 2 + 2);

  // Queue entry. Area, l16 and r16 follow from x0, x1 and the two edge fractions, and y from
  // the count of row-end tokens, so none of them is stored. An edge fraction of 8 puts the
  // edge on the pixel boundary (image edges and the end of a short row).
  typedef struct packed {
    logic token;
    logic then_end;
    logic frame_last;
    logic [X_BITS-1:0] x0;
    logic [X_BITS-1:0] x1;
    logic [3:0] left_e;
    logic [3:0] right_e;
    logic [RUN_SUM_W_BITS-1:0] sum_w;
    logic [RUN_SUM_WX_BITS-1:0] sum_wx;
  } entry_t;

  function automatic logic [INDEX_BITS-1:0] lowest_index(input logic [LANES-1:0] bits);
    logic [INDEX_BITS-1:0] index;
    index = '0;
    for (int i = LANES - 1; i >= 0; i--) begin
      if (bits[i]) begin
        index = INDEX_BITS'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [INDEX_BITS-1:0] highest_index(input logic [LANES-1:0] bits);
    logic [INDEX_BITS-1:0] index;
    index = '0;
    for (int i = 0; i < LANES; i++) begin
      if (bits[i]) begin
        index = INDEX_BITS'(i);
      end
    end
    return index;
  endfunction

  // cycle count of the next sub-beat
  logic open_run;
  logic open_next;
  logic [LANES-1:0] early_ends;
  logic early_completion;
  logic [CYCLE_BITS-1:0] early_items;
  logic [CYCLE_BITS-1:0] cycles_left;

  // current sub-beat
  logic [LANES-1:0] fg;
  logic [LANES-1:0] top_mask;
  logic [LANES-1:0] taken;
  logic [LANES-1:0] remaining;
  logic [LANES-1:0] lowest;
  logic [LANES-1:0] segment;
  logic completion_done;
  logic completion;
  logic emit_segment;
  logic emit;
  logic last;
  logic token_only;
  logic top;
  logic step;
  logic space_ok;
  logic [INDEX_BITS-1:0] segment_low;
  logic [INDEX_BITS-1:0] segment_high;
  logic [INDEX_BITS-1:0] top_low;
  logic at_row_start;

  // stage 1
  logic s1_entry;
  logic s1_token;
  logic s1_then_end;
  logic s1_frame_last;
  logic s1_from_carry;
  logic [X_BITS-1:0] s1_x0;
  logic [X_BITS-1:0] s1_x1;
  logic [3:0] s1_left_e;
  logic [3:0] s1_right_e;
  logic s1_top;
  logic s1_top_extend;
  logic [X_BITS-1:0] s1_top_x0;
  logic [3:0] s1_top_left_e;
  logic [LANES-1:0] s1_segment;
  logic [LANES-1:0] s1_top_mask;
  logic [WEIGHT_BITS-1:0] s1_lane_w [LANES];
  logic [WX_BITS-1:0] s1_lane_wx [LANES];
  logic [SEG_W_BITS-1:0] segment_w;
  logic [SEG_WX_BITS-1:0] segment_wx;
  logic [SEG_W_BITS-1:0] top_w;
  logic [SEG_WX_BITS-1:0] top_wx;

  // stage 1b: quarter sums
  logic q_entry;
  logic q_token;
  logic q_then_end;
  logic q_frame_last;
  logic q_from_carry;
  logic [X_BITS-1:0] q_x0;
  logic [X_BITS-1:0] q_x1;
  logic [3:0] q_left_e;
  logic [3:0] q_right_e;
  logic q_top;
  logic q_top_extend;
  logic [X_BITS-1:0] q_top_x0;
  logic [3:0] q_top_left_e;
  logic [SEG_W_BITS-1:0] quarter_w [4];
  logic [SEG_WX_BITS-1:0] quarter_wx [4];
  logic [SEG_W_BITS-1:0] quarter_top_w [4];
  logic [SEG_WX_BITS-1:0] quarter_top_wx [4];
  logic [SEG_W_BITS-1:0] q_seg_w [4];
  logic [SEG_WX_BITS-1:0] q_seg_wx [4];
  logic [SEG_W_BITS-1:0] q_top_w [4];
  logic [SEG_WX_BITS-1:0] q_top_wx [4];

  // stage 2
  logic s2_entry;
  logic s2_token;
  logic s2_then_end;
  logic s2_frame_last;
  logic s2_from_carry;
  logic [X_BITS-1:0] s2_x0;
  logic [X_BITS-1:0] s2_x1;
  logic [3:0] s2_left_e;
  logic [3:0] s2_right_e;
  logic [SEG_W_BITS-1:0] s2_w;
  logic [SEG_WX_BITS-1:0] s2_wx;
  logic s2_top;
  logic s2_top_extend;
  logic [X_BITS-1:0] s2_top_x0;
  logic [3:0] s2_top_left_e;
  logic [SEG_W_BITS-1:0] s2_top_w;
  logic [SEG_WX_BITS-1:0] s2_top_wx;

  // partial run
  logic [X_BITS-1:0] carry_x0;
  logic [3:0] carry_left_e;
  logic [RUN_SUM_W_BITS-1:0] carry_w;
  logic [RUN_SUM_WX_BITS-1:0] carry_wx;

  // queue
  entry_t entries [DEPTH];
  entry_t new_entry;
  entry_t write_entry;
  logic write_valid;
  entry_t head;
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] reserved;
  logic [COUNT_BITS-1:0] reserved_next;
  logic reserve;
  logic take;
  logic out_fire;
  run_t out_run;
  logic [3:0] out_left_e;
  logic [3:0] out_right_e;
  logic token_next;
  logic token_frame_last;
  logic [Y_BITS-1:0] y_count;
  logic [Y_BITS-1:0] y_after;

  // cycle count, computed one stage ahead so that advance comes almost straight from flops
  assign open_next = lane_valid ? (fg[LANES-1] & ~lane_row_last) : open_run;

  always_comb begin
    for (int i = 0; i < LANES - 1; i++) begin
      early_ends[i] = early_fg[i] & ~early_fg[i+1];
    end
    early_ends[LANES-1] = early_fg[LANES-1] & early_row_last;
  end

  assign early_completion = open_next & ~early_fg[0];

  always_comb begin
    early_items = CYCLE_BITS'(early_completion);
    for (int i = 0; i < LANES; i++) begin
      early_items = early_items + CYCLE_BITS'(early_ends[i]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycles_left <= CYCLE_BITS'(1);
      open_run <= 1'b0;
    end else if (advance) begin
      cycles_left <= (early_items == '0) ? CYCLE_BITS'(1) : early_items;
      open_run <= open_next;
    end else if (step) begin
      cycles_left <= cycles_left - 1'b1;
    end
  end

  // item of this cycle: a completion of the partial run, else the lowest remaining segment
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      fg[i] = lane_pixels[i].fg;
    end
  end

  always_comb begin
    top_mask[LANES-1] = fg[LANES-1] & ~lane_row_last;
    for (int i = LANES - 2; i >= 0; i--) begin
      top_mask[i] = top_mask[i+1] & fg[i];
    end
  end

  assign remaining = fg & ~taken & ~top_mask;
  assign completion = open_run & ~fg[0] & ~completion_done;
  assign lowest = remaining & (~remaining + 1'b1);
  assign segment = remaining & ~(remaining + lowest);
  assign emit_segment = ~completion & (|remaining);
  assign emit = completion | emit_segment;
  assign last = (cycles_left == CYCLE_BITS'(1));
  assign token_only = last & lane_row_last & ~emit;
  assign top = last & (|top_mask);
  assign step = lane_valid & space_ok;
  assign advance = ~lane_valid | (last & space_ok);
  assign reserve = step & (emit | token_only);

  assign segment_low = lowest_index(segment);
  assign segment_high = highest_index(segment);
  assign top_low = lowest_index(top_mask);
  assign at_row_start = (lane_x == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= '0;
      completion_done <= 1'b0;
    end else if (advance) begin
      taken <= '0;
      completion_done <= 1'b0;
    end else if (step) begin
      if (completion) begin
        completion_done <= 1'b1;
      end else begin
        taken <= taken | segment;
      end
    end
  end

  // stage 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_entry <= 1'b0;
      s1_token <= 1'b0;
      s1_then_end <= 1'b0;
      s1_frame_last <= 1'b0;
      s1_from_carry <= 1'b0;
      s1_x0 <= '0;
      s1_x1 <= '0;
      s1_left_e <= '0;
      s1_right_e <= '0;
      s1_top <= 1'b0;
      s1_top_extend <= 1'b0;
      s1_top_x0 <= '0;
      s1_top_left_e <= '0;
      s1_segment <= '0;
      s1_top_mask <= '0;
    end else begin
      s1_entry <= reserve;
      s1_top <= step & top;
      if (step) begin
        s1_token <= token_only;
        s1_then_end <= last & lane_row_last;
        s1_frame_last <= lane_frame_last;
        s1_from_carry <= completion | (open_run & segment[0]);
        s1_x0 <= lane_x | X_BITS'(segment_low);
        s1_left_e <= (at_row_start && segment_low == '0) ? 4'd8 : lane_pixels[segment_low].e;
        if (completion) begin
          s1_x1 <= lane_x - 1'b1;
          s1_right_e <= lane_pixels[0].e;
        end else begin
          s1_x1 <= lane_x | X_BITS'(segment_high);
          s1_right_e <= (segment_high == INDEX_BITS'(LANES - 1)) ? 4'd8 : lane_pixels[segment_high + 1'b1].e;
        end
        s1_segment <= completion ? '0 : segment;
        s1_top_mask <= top_mask;
        s1_top_extend <= open_run & top_mask[0];
        s1_top_x0 <= lane_x | X_BITS'(top_low);
        s1_top_left_e <= (at_row_start && top_low == '0) ? 4'd8 : lane_pixels[top_low].e;
      end
    end
  end

  // The lane values are captured as they are, and masked and summed a stage later, because
  // the segment search and a 16-way sum did not fit in one cycle together.
  for (genvar i = 0; i < LANES; i++) begin : g_capture
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        s1_lane_w[i] <= '0;
        s1_lane_wx[i] <= '0;
      end else if (step) begin
        s1_lane_w[i] <= lane_pixels[i].w;
        s1_lane_wx[i] <= lane_pixels[i].wx;
      end
    end
  end

  // Sums of each quarter of the lanes, then of the quarters a stage later, because a 16-way
  // sum of 26-bit values does not fit in one cycle.
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      quarter_w[q] = '0;
      quarter_wx[q] = '0;
      quarter_top_w[q] = '0;
      quarter_top_wx[q] = '0;
      for (int i = q * LANES / 4; i < (q + 1) * LANES / 4; i++) begin
        quarter_w[q] = quarter_w[q] + (s1_segment[i] ? SEG_W_BITS'(s1_lane_w[i]) : '0);
        quarter_wx[q] = quarter_wx[q] + (s1_segment[i] ? SEG_WX_BITS'(s1_lane_wx[i]) : '0);
        quarter_top_w[q] = quarter_top_w[q] + (s1_top_mask[i] ? SEG_W_BITS'(s1_lane_w[i]) : '0);
        quarter_top_wx[q] = quarter_top_wx[q] + (s1_top_mask[i] ? SEG_WX_BITS'(s1_lane_wx[i]) : '0);
      end
    end
  end

  // stage 1b: quarter sums
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_entry <= '0;
      q_token <= '0;
      q_then_end <= '0;
      q_frame_last <= '0;
      q_from_carry <= '0;
      q_x0 <= '0;
      q_x1 <= '0;
      q_left_e <= '0;
      q_right_e <= '0;
      q_top <= '0;
      q_top_extend <= '0;
      q_top_x0 <= '0;
      q_top_left_e <= '0;
      for (int q = 0; q < 4; q++) begin
        q_seg_w[q] <= '0;
        q_seg_wx[q] <= '0;
        q_top_w[q] <= '0;
        q_top_wx[q] <= '0;
      end
    end else begin
      q_entry <= s1_entry;
      q_top <= s1_top;
      if (s1_entry || s1_top) begin
        q_token <= s1_token;
        q_then_end <= s1_then_end;
        q_frame_last <= s1_frame_last;
        q_from_carry <= s1_from_carry;
        q_x0 <= s1_x0;
        q_x1 <= s1_x1;
        q_left_e <= s1_left_e;
        q_right_e <= s1_right_e;
        q_top_extend <= s1_top_extend;
        q_top_x0 <= s1_top_x0;
        q_top_left_e <= s1_top_left_e;
        for (int q = 0; q < 4; q++) begin
          q_seg_w[q] <= quarter_w[q];
          q_seg_wx[q] <= quarter_wx[q];
          q_top_w[q] <= quarter_top_w[q];
          q_top_wx[q] <= quarter_top_wx[q];
        end
      end
    end
  end

  always_comb begin
    segment_w = q_seg_w[0] + q_seg_w[1] + q_seg_w[2] + q_seg_w[3];
    segment_wx = q_seg_wx[0] + q_seg_wx[1] + q_seg_wx[2] + q_seg_wx[3];
    top_w = q_top_w[0] + q_top_w[1] + q_top_w[2] + q_top_w[3];
    top_wx = q_top_wx[0] + q_top_wx[1] + q_top_wx[2] + q_top_wx[3];
  end

  // stage 2: segment sums
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_entry <= 1'b0;
      s2_token <= 1'b0;
      s2_then_end <= 1'b0;
      s2_frame_last <= 1'b0;
      s2_from_carry <= 1'b0;
      s2_x0 <= '0;
      s2_x1 <= '0;
      s2_left_e <= '0;
      s2_right_e <= '0;
      s2_w <= '0;
      s2_wx <= '0;
      s2_top <= 1'b0;
      s2_top_extend <= 1'b0;
      s2_top_x0 <= '0;
      s2_top_left_e <= '0;
      s2_top_w <= '0;
      s2_top_wx <= '0;
    end else begin
      s2_entry <= q_entry;
      s2_top <= q_top;
      if (q_entry || q_top) begin
        s2_token <= q_token;
        s2_then_end <= q_then_end;
        s2_frame_last <= q_frame_last;
        s2_from_carry <= q_from_carry;
        s2_x0 <= q_x0;
        s2_x1 <= q_x1;
        s2_left_e <= q_left_e;
        s2_right_e <= q_right_e;
        s2_w <= segment_w;
        s2_wx <= segment_wx;
        s2_top_extend <= q_top_extend;
        s2_top_x0 <= q_top_x0;
        s2_top_left_e <= q_top_left_e;
        s2_top_w <= top_w;
        s2_top_wx <= top_wx;
      end
    end
  end

  // stage 3: add the partial run
  always_comb begin
    new_entry.token = s2_token;
    new_entry.then_end = s2_then_end;
    new_entry.frame_last = s2_frame_last;
    new_entry.x0 = s2_from_carry ? carry_x0 : s2_x0;
    new_entry.x1 = s2_x1;
    new_entry.left_e = s2_from_carry ? carry_left_e : s2_left_e;
    new_entry.right_e = s2_right_e;
    new_entry.sum_w = (s2_from_carry ? carry_w : '0) + RUN_SUM_W_BITS'(s2_w);
    new_entry.sum_wx = (s2_from_carry ? carry_wx : '0) + RUN_SUM_WX_BITS'(s2_wx);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carry_x0 <= '0;
      carry_left_e <= '0;
      carry_w <= '0;
      carry_wx <= '0;
    end else if (s2_top) begin
      if (!s2_top_extend) begin
        carry_x0 <= s2_top_x0;
        carry_left_e <= s2_top_left_e;
      end
      carry_w <= (s2_top_extend ? carry_w : '0) + RUN_SUM_W_BITS'(s2_top_w);
      carry_wx <= (s2_top_extend ? carry_wx : '0) + RUN_SUM_WX_BITS'(s2_top_wx);
    end
  end

  // stage 4: write the queue, from a register because the entry fans out to every slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_entry <= '0;
    end else begin
      write_valid <= s2_entry;
      if (s2_entry) begin
        write_entry <= new_entry;
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entries[i] <= '0;
      end else if (write_valid && write_ptr == PTR_BITS'(i)) begin
        entries[i] <= write_entry;
      end
    end
  end

  // Space is counted from the moment an item is chosen, so the stages after it never wait.
  assign take = (count != '0) & (~run_valid | (run_ready & ~token_next));
  assign reserved_next = reserved + COUNT_BITS'(reserve) - COUNT_BITS'(take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      reserved <= '0;
      space_ok <= 1'b1;
    end else begin
      if (write_valid) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (take) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count + COUNT_BITS'(write_valid) - COUNT_BITS'(take);
      reserved <= reserved_next;
      space_ok <= (reserved_next < COUNT_BITS'(DEPTH));
    end
  end

  // output register, with the row-end token that follows a row's last run
  assign head = entries[read_ptr];
  assign out_fire = run_valid & run_ready;
  assign y_after = (out_fire & run.row_end) ? (run.frame_last ? '0 : y_count + 1'b1) : y_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_valid <= 1'b0;
      out_run <= '0;
      out_left_e <= '0;
      out_right_e <= '0;
      token_next <= 1'b0;
      token_frame_last <= 1'b0;
      y_count <= '0;
    end else begin
      y_count <= y_after;
      if (out_fire && token_next) begin
        out_run <= '0;
        out_run.row_end <= 1'b1;
        out_run.frame_last <= token_frame_last;
        out_run.y <= y_count;
        token_next <= 1'b0;
      end else if (take) begin
        run_valid <= 1'b1;
        out_run <= '0;
        out_run.y <= y_after;
        out_left_e <= head.left_e;
        out_right_e <= head.right_e;
        if (head.token) begin
          out_run.row_end <= 1'b1;
          out_run.frame_last <= head.frame_last;
          token_next <= 1'b0;
        end else begin
          out_run.x0 <= head.x0;
          out_run.x1 <= head.x1;
          out_run.sum_w <= head.sum_w;
          out_run.sum_wx <= head.sum_wx;
          token_next <= head.then_end;
          token_frame_last <= head.frame_last;
        end
      end else if (out_fire) begin
        run_valid <= 1'b0;
      end
    end
  end

  // The edges and the area are formed after the output register, in the run slice's cycle,
  // because the 64-way queue read and these adders did not fit in one cycle together.
  always_comb begin
    run = out_run;
    if (!out_run.row_end) begin
      run.l16 = {out_run.x0, 4'd0} + EDGE_BITS'(out_left_e) - EDGE_BITS'(8);
      run.r16 = {12'(out_run.x1) + 12'd1, 4'd0} + EDGE_BITS'(out_right_e) - EDGE_BITS'(8);
      run.area = RUN_AREA_BITS'(out_run.x1 - out_run.x0) + 1'b1;
    end
  end

  assign idle = ~s1_entry & ~s1_top & ~q_entry & ~q_top & ~s2_entry & ~s2_top & ~write_valid & (count == '0) & ~run_valid;

  // the precomputed cycle count and the items found in the sub-beat agree
  a_last_empties: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(step && last) || (completion ? (remaining == '0) : ((remaining & ~segment) == '0)));
  a_step_emits: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(step && !last) || emit);
  a_queue_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !write_valid || count != COUNT_BITS'(DEPTH));

endmodule
