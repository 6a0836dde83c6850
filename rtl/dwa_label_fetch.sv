// Previous-row segments for the labeler. Reads the written beats of the previous row from
// the label line buffer in order and cuts them into segments (maximal stretches of
// foreground carrying one label), joining stretches that continue across a beat edge.
// One segment leaves per cycle at most; done rises once the last one has been handed over.
module dwa_label_fetch
  import dwa_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic start,
  input  logic abort,
  input  logic [ROW_BEATS-1:0] beat_written,

  output logic rd_en,
  output logic [BEAT_BITS-1:0] rd_beat,
  input  logic [BEAT_PIXELS*12-1:0] rd_data,

  output logic [1:0] seg_count,
  output logic [1:0][X_BITS-1:0] seg_start,
  output logic [X_BITS-1:0] seg_end,
  output logic [LABEL_BITS-1:0] seg_label,
  output logic seg_ovf,
  input  logic seg_pop,
  output logic done
);

  localparam int DEPTH = 4;

  // beat fetch
  logic active;
  logic [BEAT_BITS:0] next_beat;
  logic [ROW_BEATS-1:0] ahead;
  logic more;
  logic [BEAT_BITS-1:0] found_beat;
  logic [2:0] credit_used;
  logic beat_pop;
  logic land;
  logic queue;
  logic [BEAT_BITS-1:0] land_beat;
  logic [BEAT_BITS-1:0] queue_beat;
  logic [BEAT_PIXELS*12-1:0] rdq;

  always_comb begin
    for (int b = 0; b < ROW_BEATS; b++) ahead[b] = beat_written[b] && (b >= int'(next_beat));
  end

  dwa_label_first #(.GROUPS(ROW_BEATS / 16)) u_next (
    .bits(ahead),
    .found(more),
    .index(found_beat)
  );

  // The read enable counts no credit returned in the same cycle, so the macro's enable does not
  // wait for the segment cutting. Four credits still cover the loop, one beat a cycle.
  assign rd_en = active && more && credit_used < 3'(DEPTH);
  assign rd_beat = found_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      next_beat <= '0;
      land <= 1'b0;
      queue <= 1'b0;
      credit_used <= '0;
    end else if (abort) begin
      active <= 1'b0;
      land <= 1'b0;
      queue <= 1'b0;
      credit_used <= '0;
    end else begin
      if (start) begin
        active <= 1'b1;
        next_beat <= '0;
      end else if (rd_en) begin
        next_beat <= {1'b0, found_beat} + 1'b1;
      end
      land <= rd_en;
      queue <= land;
      credit_used <= credit_used + {2'b0, rd_en} - {2'b0, beat_pop};
    end
  end

  // read data goes straight into a register, with no enable in front of it
  always_ff @(posedge clk) begin
    rdq <= rd_data;
    land_beat <= rd_beat;
    queue_beat <= land_beat;
  end

  // beat queue
  logic [BEAT_PIXELS*12-1:0] bq_data [DEPTH];
  logic [BEAT_BITS-1:0] bq_beat [DEPTH];
  logic [1:0] bq_rd;
  logic [1:0] bq_wr;
  logic [2:0] bq_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bq_rd <= '0;
      bq_wr <= '0;
      bq_count <= '0;
    end else if (abort || start) begin
      bq_rd <= '0;
      bq_wr <= '0;
      bq_count <= '0;
    end else begin
      if (queue) bq_wr <= bq_wr + 1'b1;
      if (beat_pop) bq_rd <= bq_rd + 1'b1;
      bq_count <= bq_count + {2'b0, queue} - {2'b0, beat_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (queue) begin
      bq_data[bq_wr] <= rdq;
      bq_beat[bq_wr] <= queue_beat;
    end
  end

  // segment cutting
  logic [BEAT_PIXELS*12-1:0] head;
  logic [BEAT_BITS-1:0] hb;
  logic have_beat;
  logic [15:0] fg;
  logic [4:0] pos;
  logic open;
  logic [X_BITS-1:0] open_start;
  logic [BEAT_BITS-1:0] open_beat;
  logic [LABEL_BITS-1:0] open_label;
  logic open_ovf;
  logic fetch_over;

  assign head = bq_data[bq_rd];
  assign hb = bq_beat[bq_rd];
  assign have_beat = bq_count != 3'd0;
  assign fetch_over = !more && credit_used == 3'd0 && active;

  always_comb begin
    for (int i = 0; i < 16; i++) fg[i] = head[12*i + 11];
  end

  // segment output queue
  logic [1:0][X_BITS-1:0] q_start;
  logic [1:0][X_BITS-1:0] q_end;
  logic [1:0][LABEL_BITS-1:0] q_label;
  logic [1:0] q_ovf;
  logic [1:0] q_count;
  logic q_room;

  assign q_room = q_count != 2'd2 || seg_pop;

  logic emit;
  logic [X_BITS-1:0] emit_start;
  logic [X_BITS-1:0] emit_end;
  logic [LABEL_BITS-1:0] emit_label;
  logic emit_ovf;
  logic open_set;
  logic open_clear;
  logic open_extend;
  logic [4:0] pos_next;
  logic cut_done;
  logic [3:0] cut_s;

  always_comb begin
    logic [15:0] from_pos;
    logic [15:0] bg_after;
    logic [3:0] s;
    logic [3:0] e;
    logic s_found;
    logic e_found;
    logic [15:0] rest;
    logic [4:0] e_full;
    emit = 1'b0;
    emit_start = open_start;
    emit_end = '0;
    emit_label = open_label;
    emit_ovf = open_ovf;
    open_set = 1'b0;
    open_clear = 1'b0;
    open_extend = 1'b0;
    beat_pop = 1'b0;
    pos_next = pos;
    cut_done = 1'b0;
    s = '0;
    e = '0;
    s_found = 1'b0;
    e_found = 1'b0;
    rest = '0;
    e_full = '0;
    for (int i = 0; i < 16; i++) from_pos[i] = fg[i] && (5'(i) >= pos);
    for (int i = 15; i >= 0; i--) begin
      if (from_pos[i]) begin
        s = 4'(i);
        s_found = 1'b1;
      end
    end
    if (open && have_beat && hb == open_beat + 1'b1 && fg[0]) s = '0;
    for (int i = 0; i < 16; i++) bg_after[i] = !fg[i] && (4'(i) > s);
    for (int i = 15; i >= 0; i--) begin
      if (bg_after[i]) begin
        e = 4'(i);
        e_found = 1'b1;
      end
    end
    e_full = e_found ? {1'b0, e} : 5'd16;
    for (int i = 0; i < 16; i++) rest[i] = fg[i] && (5'(i) > e_full);
    if (q_room) begin
      if (open && have_beat && hb == open_beat + 1'b1 && fg[0]) begin
        // the open segment goes on into this beat
        if (!e_found) begin
          open_extend = 1'b1;
          beat_pop = 1'b1;
          pos_next = '0;
        end else begin
          emit = 1'b1;
          emit_end = {hb, 4'(e - 1'b1)};
          open_clear = 1'b1;
          pos_next = e_full;
          if (rest == '0) begin
            beat_pop = 1'b1;
            pos_next = '0;
          end
        end
      end else if (open && (have_beat || fetch_over)) begin
        emit = 1'b1;
        emit_end = {open_beat, 4'hF};
        open_clear = 1'b1;
      end else if (have_beat) begin
        if (!s_found) begin
          beat_pop = 1'b1;
          pos_next = '0;
        end else if (!e_found) begin
          open_set = 1'b1;
          beat_pop = 1'b1;
          pos_next = '0;
        end else begin
          emit = 1'b1;
          emit_start = {hb, s};
          emit_end = {hb, 4'(e - 1'b1)};
          emit_label = head[12*s +: LABEL_BITS];
          emit_ovf = head[12*s + 10];
          pos_next = e_full;
          if (rest == '0) begin
            beat_pop = 1'b1;
            pos_next = '0;
          end
        end
      end
    end
    cut_done = fetch_over && !have_beat && !open && !queue && !land;
    cut_s = s;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
      pos <= '0;
    end else if (abort || start) begin
      open <= 1'b0;
      pos <= '0;
    end else begin
      pos <= pos_next;
      if (open_set) open <= 1'b1;
      else if (open_clear) open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (open_set) begin
      open_start <= {hb, cut_s};
      open_label <= head[12*cut_s +: LABEL_BITS];
      open_ovf <= head[12*cut_s + 10];
    end
    if (open_set || open_extend) open_beat <= hb;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) q_count <= '0;
    else if (abort || start) q_count <= '0;
    else q_count <= q_count + {1'b0, emit} - {1'b0, seg_pop};
  end

  always_ff @(posedge clk) begin
    if (seg_pop) begin
      q_start[0] <= q_start[1];
      q_end[0] <= q_end[1];
      q_label[0] <= q_label[1];
      q_ovf[0] <= q_ovf[1];
    end
    if (emit) begin
      if (q_count == 2'd0 || (q_count == 2'd1 && seg_pop)) begin
        q_start[0] <= emit_start;
        q_end[0] <= emit_end;
        q_label[0] <= emit_label;
        q_ovf[0] <= emit_ovf;
      end else begin
        q_start[1] <= emit_start;
        q_end[1] <= emit_end;
        q_label[1] <= emit_label;
        q_ovf[1] <= emit_ovf;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) done <= 1'b0;
    else if (abort || start) done <= 1'b0;
    else if (cut_done) done <= 1'b1;
  end

  assign seg_count = q_count;
  assign seg_start = q_start;
  assign seg_end = q_end[0];
  assign seg_label = q_label[0];
  assign seg_ovf = q_ovf[0];

endmodule
