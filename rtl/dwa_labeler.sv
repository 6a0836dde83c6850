// Connected-component labeler. Each run of the current row is joined to the segments of
// the previous row that touch it (8-connected), takes the root label of the first one or a
// fresh label, and merges every other root it touches into its own. Parent labels live in
// the equivalence macro; the merges of the current row are kept in a table of flip-flops
// that is applied after every parent read and written back at row end, so every row starts
// with chains of depth one. Row end also closes every blob that got no run in the row.
module dwa_labeler
  import dwa_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic run_valid,
  output logic run_ready,
  input  run_t run,

  output logic mom_valid,
  input  logic mom_ready,
  output mom_cmd_t mom,

  input  logic free_valid,
  input  logic [LABEL_BITS-1:0] free_label,

  input  bist_req_t bist_req_lb,
  input  bist_req_t bist_req_eq,
  input  logic bist_hold,
  output logic idle,
  output logic [6*32-1:0] bist_dout_lb,
  output logic [15:0] bist_dout_eq
);

  localparam int TABLE_DEPTH = 16;

  typedef struct packed {
    logic row_end;
    logic frame_last;
    logic [Y_BITS-1:0] y;
    logic [X_BITS-1:0] x0;
    logic [X_BITS-1:0] x1;
    logic [EDGE_BITS-1:0] l16;
    logic [EDGE_BITS-1:0] r16;
    logic [RUN_AREA_BITS-1:0] area;
    logic [RUN_SUM_W_BITS-1:0] sum_w;
    logic [RUN_SUM_WX_BITS-1:0] sum_wx;
    logic seg;
    logic seg_ovf;
    logic [LABEL_BITS-1:0] seg_label;
    logic first;
    logic last;
  } event_t;

  // line buffer
  logic cur_par;
  logic lb_par;
  logic [ROW_BEATS-1:0] written [2];
  logic lb_rd_en;
  logic [BEAT_BITS-1:0] lb_rd_beat;
  logic [6*32-1:0] lb_rd_data;
  logic lb_wr_en;
  logic [BEAT_BITS-1:0] lb_wr_beat;
  logic [6*32-1:0] lb_wr_data;

  for (genvar m = 0; m < 6; m++) begin : g_lb
    dwa_sram_2p256x32 u_lb (
      .clk(clk),
      .scan_en(scan_en),
      .rd_en(lb_rd_en && !bist_hold),
      .rd_addr({!lb_par, lb_rd_beat}),
      .rd_data(lb_rd_data[32*m +: 32]),
      .wr_en(lb_wr_en && !bist_hold),
      .wr_addr({lb_par, lb_wr_beat}),
      .wr_data(lb_wr_data[32*m +: 32]),
      .bist_req(bist_req_lb)
    );
  end

  assign bist_dout_lb = lb_rd_data;

  // equivalence macro: parent label in bits 8:0
  logic eq_rd_en;
  logic [LABEL_BITS-1:0] eq_rd_addr;
  logic [15:0] eq_rd_data;
  logic eq_wr_en;
  logic [LABEL_BITS-1:0] eq_wr_addr;
  logic [LABEL_BITS-1:0] eq_wr_parent;

  dwa_sram_2p512x16 u_eq (
    .clk(clk),
    .scan_en(scan_en),
    .rd_en(eq_rd_en && !bist_hold),
    .rd_addr(eq_rd_addr),
    .rd_data(eq_rd_data),
    .wr_en(eq_wr_en && !bist_hold),
    .wr_addr(eq_wr_addr),
    .wr_data({7'd0, eq_wr_parent}),
    .bist_req(bist_req_eq)
  );

  assign bist_dout_eq = eq_rd_data;

  // previous-row segments
  logic fetch_start;
  logic fetch_abort;
  logic [1:0] seg_count;
  logic [1:0][X_BITS-1:0] seg_start;
  logic [X_BITS-1:0] seg_end;
  logic [LABEL_BITS-1:0] seg_label;
  logic seg_ovf;
  logic seg_pop;
  logic seg_done;

  dwa_label_fetch u_fetch (
    .clk(clk),
    .rst_n(rst_n),
    .start(fetch_start),
    .abort(fetch_abort),
    .beat_written(written[!cur_par]),
    .rd_en(lb_rd_en),
    .rd_beat(lb_rd_beat),
    .rd_data(lb_rd_data),
    .seg_count(seg_count),
    .seg_start(seg_start),
    .seg_end(seg_end),
    .seg_label(seg_label),
    .seg_ovf(seg_ovf),
    .seg_pop(seg_pop),
    .done(seg_done)
  );

  // pipeline state
  logic a_valid;
  event_t a_ev;
  logic a_go;
  logic a_free;
  logic b_valid;
  event_t b_ev;
  logic b_stale;
  logic b_go;
  logic b_free;
  logic c_valid;
  event_t c_ev;
  logic c_go;
  logic c_free;
  logic d_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  event_t d_ev;
  /* verilator lint_on UNUSEDSIGNAL */
  logic d_done;
  logic d_free;
  logic deep;
  logic deep_row;
  logic flushed_row;
  logic d_flush_start;
  logic d_reads_blocked;
  logic e_set;
  logic e_merge;

  // current-row writer
  logic wb_push;
  logic [LABEL_BITS-1:0] wb_label;
  logic wb_ovf;
  logic wb_room;
  logic wb_close;
  logic wb_idle;

  dwa_label_writer u_writer (
    .clk(clk),
    .rst_n(rst_n),
    .push(wb_push),
    .push_x0(d_ev.x0),
    .push_x1(d_ev.x1),
    .push_label(wb_label),
    .push_ovf(wb_ovf),
    .room(wb_room),
    .row_close(wb_close),
    .row_idle(wb_idle),
    .hold(bist_hold),
    .wr_en(lb_wr_en),
    .wr_beat(lb_wr_beat),
    .wr_data(lb_wr_data)
  );

  assign deep = deep_row || flushed_row;

  // join: runs against previous-row segments
  logic row_active;
  logic has_event;
  logic join_emit;
  event_t join_ev;
  logic run_pop;

  always_comb begin
    logic p0;
    logic p1;
    logic left;
    logic right;
    logic reach;
    logic next_out;
    logic [X_BITS:0] win_hi;
    join_emit = 1'b0;
    seg_pop = 1'b0;
    run_pop = 1'b0;
    fetch_abort = 1'b0;
    join_ev = '0;
    join_ev.row_end = run.row_end;
    join_ev.frame_last = run.frame_last;
    join_ev.y = run.y;
    join_ev.x0 = run.x0;
    join_ev.x1 = run.x1;
    join_ev.l16 = run.l16;
    join_ev.r16 = run.r16;
    join_ev.area = run.area;
    join_ev.sum_w = run.sum_w;
    join_ev.sum_wx = run.sum_wx;
    join_ev.seg_label = seg_label;
    join_ev.seg_ovf = seg_ovf;
    join_ev.first = !has_event;
    p0 = seg_count != 2'd0;
    p1 = seg_count == 2'd2;
    win_hi = {1'b0, run.x1} + 1'b1;
    left = p0 && ({1'b0, seg_end} + 1'b1 < {1'b0, run.x0});
    right = p0 && ({1'b0, seg_start[0]} > win_hi);
    reach = {1'b0, seg_end} >= win_hi;
    next_out = p1 ? ({1'b0, seg_start[1]} > win_hi) : seg_done;
    if (run_valid && a_free && row_active && !bist_hold) begin
      if (run.row_end) begin
        join_emit = 1'b1;
        run_pop = 1'b1;
        fetch_abort = 1'b1;
      end else if (left) begin
        seg_pop = 1'b1;
      end else if (p0 && !right) begin
        if (reach || p1 || seg_done) begin
          join_emit = 1'b1;
          join_ev.seg = 1'b1;
          join_ev.last = reach || next_out;
          seg_pop = !reach;
          run_pop = reach || next_out;
        end
      end else if (right || (!p0 && seg_done)) begin
        join_emit = 1'b1;
        join_ev.first = 1'b1;
        join_ev.last = 1'b1;
        run_pop = 1'b1;
      end
    end
  end

  assign run_ready = run_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_active <= 1'b0;
      has_event <= 1'b0;
    end else begin
      if (fetch_start) row_active <= 1'b1;
      else if (join_emit && join_ev.row_end) row_active <= 1'b0;
      if (run_pop) has_event <= 1'b0;
      else if (join_emit) has_event <= 1'b1;
    end
  end

  // stage A: parent read issue
  logic a_read;

  assign a_read = a_ev.seg && !a_ev.seg_ovf && !a_ev.row_end;
  assign a_go = a_valid && b_free && !d_reads_blocked && !bist_hold && (!deep || (!b_valid && !c_valid && !d_valid));
  assign a_free = !a_valid || a_go;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) a_valid <= 1'b0;
    else if (a_free) a_valid <= join_emit;
  end

  always_ff @(posedge clk) begin
    if (a_free && join_emit) a_ev <= join_ev;
  end

  // stage B: parent lands
  assign b_go = b_valid && c_free;
  assign b_free = !b_valid || b_go;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_stale <= 1'b0;
    end else begin
      if (b_free) begin
        b_valid <= a_go;
        b_stale <= d_flush_start;
      end else if (d_flush_start) begin
        b_stale <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (b_free && a_go) b_ev <= a_ev;
  end

  // read data goes straight into a register
  // The macro's access time leaves little for the wire to the capture register, so eq_raw
  // samples every cycle with no enable and eq_keep holds the value until the next read lands.
  logic eq_rd_pending;
  logic eq_fresh;
  logic [LABEL_BITS-1:0] eq_raw;
  logic [LABEL_BITS-1:0] eq_keep;
  logic [LABEL_BITS-1:0] eq_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_rd_pending <= 1'b0;
      eq_fresh <= 1'b0;
    end else begin
      eq_rd_pending <= eq_rd_en && !bist_hold;
      eq_fresh <= eq_rd_pending;
    end
  end

  always_ff @(posedge clk) begin
    eq_raw <= eq_rd_data[LABEL_BITS-1:0];
    if (eq_fresh) eq_keep <= eq_raw;
  end

  assign eq_q = eq_fresh ? eq_raw : eq_keep;

  // merge table
  logic [TABLE_DEPTH-1:0] t_valid;
  logic [LABEL_BITS-1:0] t_key [TABLE_DEPTH];
  logic [LABEL_BITS-1:0] t_val [TABLE_DEPTH];
  logic table_full;
  logic [3:0] free_entry;

  assign table_full = &t_valid;

  function automatic logic [LABEL_BITS-1:0] lookup(logic [LABEL_BITS-1:0] s,
                                                   logic [TABLE_DEPTH-1:0] tv,
                                                   logic [LABEL_BITS-1:0] tk [TABLE_DEPTH],
                                                   logic [LABEL_BITS-1:0] tval [TABLE_DEPTH]);
    logic [LABEL_BITS-1:0] r;
    logic hit;
    r = '0;
    hit = 1'b0;
    for (int i = 0; i < TABLE_DEPTH; i++) begin
      if (tv[i] && tk[i] == s) begin
        r = r | tval[i];
        hit = 1'b1;
      end
    end
    return hit ? r : s;
  endfunction

  // stage C: resolve the root
  typedef enum logic [2:0] {
    C_NONE,
    C_LAND,
    C_HAVE,
    C_ISSUE,
    C_WAIT
  } c_state_e;

  c_state_e c_state;
  logic [LABEL_BITS-1:0] c_addr;
  logic [LABEL_BITS-1:0] c_p;
  logic [LABEL_BITS-1:0] c_parent;
  logic [LABEL_BITS-1:0] c_root;
  logic c_resolved;
  logic c_chase;
  logic c_reread;
  logic d_merge;
  logic [LABEL_BITS-1:0] d_root;
  logic [LABEL_BITS-1:0] d_pick;
  logic [LABEL_BITS-1:0] run_x;

  assign c_parent = (c_state == C_LAND) ? eq_q : c_p;

  always_comb begin
    logic [LABEL_BITS-1:0] r;
    c_resolved = 1'b0;
    c_chase = 1'b0;
    c_reread = 1'b0;
    r = lookup(c_parent, t_valid, t_key, t_val);
    if (d_merge && r == d_root) r = run_x;
    c_root = r;
    if (c_valid) begin
      case (c_state)
        C_NONE: c_resolved = 1'b1;
        C_LAND, C_HAVE: begin
          if (deep && c_parent != c_addr) c_chase = !d_reads_blocked;
          else c_resolved = 1'b1;
        end
        C_ISSUE: c_reread = !d_reads_blocked;
        default: ;
      endcase
    end
  end

  assign c_go = c_valid && c_resolved && d_free && !d_flush_start;
  assign c_free = !c_valid || c_go;

  assign eq_rd_en = (a_go && a_read) || c_chase || c_reread;
  assign eq_rd_addr = c_chase ? c_parent : (c_reread ? c_addr : a_ev.seg_label);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_state <= C_NONE;
    end else if (c_free) begin
      c_valid <= b_go;
      if (!b_ev.seg || b_ev.seg_ovf || b_ev.row_end) c_state <= C_NONE;
      else if (b_stale || d_flush_start) c_state <= C_ISSUE;
      else c_state <= C_LAND;
    end else if (d_flush_start && c_state != C_NONE) begin
      c_state <= C_ISSUE;
    end else if (c_chase || c_reread) begin
      c_state <= C_WAIT;
    end else if (c_state == C_WAIT) begin
      c_state <= C_LAND;
    end else if (c_state == C_LAND) begin
      c_state <= C_HAVE;
    end
  end

  always_ff @(posedge clk) begin
    if (c_free && b_go) begin
      c_ev <= b_ev;
      c_addr <= b_ev.seg_label;
    end else if (d_flush_start) begin
      c_addr <= c_ev.seg_label;
    end else if (c_chase) begin
      c_addr <= c_parent;
    end
    if (c_state == C_LAND) c_p <= eq_q;
  end

  // label allocation: lowest and highest free label, computed a cycle ahead
  logic [LABELS-1:0] in_use;
  logic [LABELS-1:0] in_use_rev;
  logic lo_found;
  logic hi_found;
  logic [LABEL_BITS-1:0] lo_index;
  logic [LABEL_BITS-1:0] hi_index;
  logic [LABEL_BITS-1:0] cand_lo;
  logic [LABEL_BITS-1:0] cand_hi;
  logic cand_any;
  logic cand_fresh;
  logic alloc;
  logic [LABEL_BITS-1:0] alloc_label;
  logic alloc_last;
  logic [LABEL_BITS-1:0] alloc_last_label;
  logic bulk_free;

  always_comb begin
    for (int i = 0; i < LABELS; i++) in_use_rev[i] = in_use[LABELS-1-i];
  end

  dwa_label_first #(.GROUPS(LABELS / 16)) u_lo (
    .bits(~in_use),
    .found(lo_found),
    .index(lo_index)
  );

  dwa_label_first #(.GROUPS(LABELS / 16)) u_hi (
    .bits(~in_use_rev),
    .found(hi_found),
    .index(hi_index)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_any <= 1'b0;
      cand_fresh <= 1'b0;
      alloc_last <= 1'b0;
    end else begin
      cand_any <= lo_found;
      cand_fresh <= !(alloc || free_valid || bulk_free);
      alloc_last <= alloc;
    end
  end

  always_ff @(posedge clk) begin
    cand_lo <= lo_index;
    cand_hi <= ~hi_index;
    if (alloc) alloc_last_label <= alloc_label;
  end

  logic cand_ok;

  always_comb begin
    cand_ok = 1'b0;
    alloc_label = cand_lo;
    if (cand_any) begin
      if (!alloc_last || cand_lo != alloc_last_label) begin
        cand_ok = 1'b1;
      end else if (cand_hi != alloc_last_label) begin
        cand_ok = 1'b1;
        alloc_label = cand_hi;
      end
    end
  end

  // stage D: decide, merge, allocate, and the row end
  typedef enum logic [3:0] {
    D_MAIN,
    D_FLAG,
    D_FLUSH,
    D_GAP,
    R_WAIT,
    R_LOAD,
    R_SEND,
    R_DONE
  } d_state_e;

  d_state_e d_state;
  logic run_has_x;
  logic run_ovf;
  logic [LABELS-1:0] alive_prev;
  logic [LABELS-1:0] alive_cur;
  logic [LABELS-1:0] absorbed_prev;
  logic [LABELS-1:0] absorbed_cur;
  logic [9:0] closed_pending;
  logic [15:0] unlabeled;
  logic count_unlabeled_q;
  logic row_done;
  logic row_written;

  logic mom_free;
  logic cmd_send;
  mom_cmd_t cmd;
  logic eq_write;
  logic [LABEL_BITS-1:0] eq_write_addr;
  logic [LABEL_BITS-1:0] eq_write_parent;
  logic set_cur;
  logic [LABEL_BITS-1:0] set_label;
  logic count_unlabeled;
  logic close_send;
  logic [3:0] entry;
  logic entry_found;
  logic table_clear_entry;
  logic [LABEL_BITS-1:0] next_x;
  logic next_has_x;
  logic next_ovf;
  d_state_e d_next;
  logic d_commit;

  assign mom_free = !mom_valid || mom_ready;

  // closure scan: one group of 32 labels is copied out and worked through at a time
  localparam int SCAN_GROUPS = LABELS / 32;
  localparam int SCAN_BITS = $clog2(SCAN_GROUPS);

  logic [SCAN_GROUPS-1:0] scan_ahead;
  logic [SCAN_GROUPS-1:0] scan_groups;
  logic [SCAN_BITS-1:0] scan_next;
  logic [SCAN_BITS-1:0] scan_group;
  logic [31:0] scan_word;
  logic [31:0] scan_cur;
  logic [31:0] scan_rest;
  logic [4:0] scan_low;
  logic scan_load;
  logic scan_any;

  always_comb begin
    for (int g = 0; g < SCAN_GROUPS; g++) begin
      if (d_ev.frame_last) scan_ahead[g] = |(alive_prev[32*g +: 32] | alive_cur[32*g +: 32]);
      else scan_ahead[g] = |(alive_prev[32*g +: 32] & ~alive_cur[32*g +: 32]);
    end
  end

  always_comb begin
    scan_next = '0;
    for (int g = SCAN_GROUPS - 1; g >= 0; g--) begin
      if (scan_groups[g]) scan_next = SCAN_BITS'(g);
    end
  end

  dwa_label_first #(.GROUPS(2)) u_close (
    .bits(scan_word),
    .found(scan_any),
    .index(scan_low)
  );

  always_comb begin
    scan_rest = scan_word;
    scan_rest[scan_low] = 1'b0;
  end

  // The groups are sampled on every cycle of R_WAIT, so they hold the candidates of the
  // cycle that writes the row, and alive_prev stays as it is until the row is done.
  always_ff @(posedge clk) begin
    if (d_state == R_WAIT) scan_groups <= scan_ahead;
    else if (scan_load) scan_groups[scan_next] <= 1'b0;
    if (scan_load) begin
      scan_group <= scan_next;
      scan_word <= alive_prev[32*scan_next +: 32];
      scan_cur <= alive_cur[32*scan_next +: 32];
    end else if (close_send) begin
      scan_word <= scan_rest;
    end
  end

  always_comb begin
    entry = '0;
    entry_found = 1'b0;
    for (int i = TABLE_DEPTH - 1; i >= 0; i--) begin
      if (t_valid[i]) begin
        entry = 4'(i);
        entry_found = 1'b1;
      end
    end
  end

  always_comb begin
    logic has_x;
    logic labeled;
    logic need_cmd;
    logic blocked;
    logic unlab;
    logic [LABEL_BITS-1:0] x;
    d_done = 1'b0;
    d_commit = 1'b0;
    d_next = d_state;
    d_merge = 1'b0;
    d_flush_start = 1'b0;
    cmd_send = 1'b0;
    cmd = '0;
    cmd.y = d_ev.y;
    cmd.l16 = d_ev.l16;
    cmd.r16 = d_ev.r16;
    cmd.area = d_ev.area;
    cmd.sum_w = d_ev.sum_w;
    cmd.sum_wx = d_ev.sum_wx;
    eq_write = 1'b0;
    eq_write_addr = t_key[entry];
    eq_write_parent = t_val[entry];
    set_cur = 1'b0;
    set_label = d_root;
    alloc = 1'b0;
    count_unlabeled = 1'b0;
    wb_push = 1'b0;
    wb_label = run_x;
    wb_ovf = 1'b0;
    wb_close = 1'b0;
    close_send = 1'b0;
    table_clear_entry = 1'b0;
    scan_load = 1'b0;
    bulk_free = 1'b0;
    row_done = 1'b0;
    row_written = 1'b0;
    has_x = d_ev.first ? 1'b0 : run_has_x;
    x = run_x;
    next_x = run_x;
    next_has_x = has_x;
    next_ovf = (d_ev.first ? 1'b0 : run_ovf) | (d_ev.seg && d_ev.seg_ovf);
    labeled = d_ev.seg && !d_ev.seg_ovf;
    need_cmd = 1'b0;
    blocked = 1'b0;
    unlab = 1'b0;
    if (d_valid) begin
      case (d_state)
        D_MAIN: begin
          if (labeled && !has_x) begin
            need_cmd = 1'b1;
            cmd.op = MOM_ADD;
            cmd.dst = d_root;
            next_x = d_root;
            next_has_x = 1'b1;
            set_cur = 1'b1;
          end else if (labeled && d_root != x) begin
            need_cmd = 1'b1;
            cmd.op = MOM_MERGE;
            cmd.dst = x;
            cmd.src = d_root;
            if (table_full) blocked = 1'b1;
          end
          if (d_ev.last && !next_has_x) begin
            if (cand_ok) begin
              need_cmd = 1'b1;
              cmd.op = MOM_NEW;
              cmd.dst = alloc_label;
              next_x = alloc_label;
              next_has_x = 1'b1;
              set_cur = 1'b1;
              set_label = alloc_label;
            end else if (cand_fresh && !cand_any && closed_pending == '0) begin
              unlab = 1'b1;
            end else begin
              blocked = 1'b1;
            end
          end
          if (need_cmd && !mom_free) blocked = 1'b1;
          if (d_ev.last && !wb_room) blocked = 1'b1;
          if (labeled && has_x && d_root != x && table_full) begin
            d_flush_start = 1'b1;
            d_next = D_FLUSH;
          end else if (!blocked) begin
            d_commit = 1'b1;
            cmd_send = need_cmd;
            d_merge = cmd.op == MOM_MERGE && need_cmd;
            if (cmd.op == MOM_NEW && need_cmd) begin
              alloc = 1'b1;
              eq_write = 1'b1;
              eq_write_addr = alloc_label;
              eq_write_parent = alloc_label;
            end
            count_unlabeled = unlab;
            if (d_ev.last) begin
              wb_push = 1'b1;
              wb_label = next_x;
              wb_ovf = unlab;
              if (next_ovf && next_has_x) d_next = D_FLAG;
              else d_done = 1'b1;
            end else begin
              d_done = 1'b1;
            end
          end
        end
        D_FLAG: begin
          cmd.op = MOM_FLAG;
          cmd.dst = run_x;
          if (mom_free) begin
            cmd_send = 1'b1;
            d_done = 1'b1;
            d_next = D_MAIN;
          end
        end
        D_FLUSH: begin
          if (entry_found) begin
            eq_write = 1'b1;
            table_clear_entry = 1'b1;
          end else begin
            d_next = D_GAP;
          end
        end
        D_GAP: d_next = D_MAIN;
        R_WAIT: begin
          // write the merges back while the writer drains; the next row may start once both are done
          wb_close = 1'b1;
          if (entry_found) begin
            eq_write = 1'b1;
            table_clear_entry = 1'b1;
          end else if (wb_idle && !eq_wr_en && !e_set && !e_merge) begin
            row_written = 1'b1;
            d_next = R_LOAD;
          end
        end
        R_LOAD: begin
          if (scan_groups != '0) begin
            scan_load = 1'b1;
            d_next = R_SEND;
          end else begin
            cmd.op = MOM_FRAME_END;
            cmd.unlabeled = unlabeled;
            if (!d_ev.frame_last || mom_free) begin
              cmd_send = d_ev.frame_last;
              d_next = R_DONE;
            end
          end
        end
        R_SEND: begin
          cmd.op = MOM_CLOSE;
          cmd.dst = {scan_group, scan_low};
          cmd.last_row = d_ev.frame_last && scan_cur[scan_low];
          if (mom_free) begin
            cmd_send = 1'b1;
            close_send = 1'b1;
            if (scan_rest == '0) d_next = R_LOAD;
          end
        end
        R_DONE: begin
          // the row's vectors turn over from a registered state, away from the scan
          bulk_free = 1'b1;
          row_done = 1'b1;
          d_done = 1'b1;
          d_next = D_MAIN;
        end
        default: d_next = D_MAIN;
      endcase
    end
  end

  assign d_free = !d_valid || d_done;
  assign d_reads_blocked = d_state == D_FLUSH || d_state == D_GAP;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      d_state <= D_MAIN;
      run_has_x <= 1'b0;
      run_ovf <= 1'b0;
    end else begin
      if (d_free) begin
        d_valid <= c_go;
        d_state <= (c_go && c_ev.row_end) ? R_WAIT : D_MAIN;
      end else begin
        d_state <= d_next;
      end
      if (d_commit) begin
        run_has_x <= next_has_x;
        run_ovf <= next_ovf;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (c_go) begin
      d_ev <= c_ev;
      d_root <= c_root;
      d_pick <= c_root;
    end
    if (d_commit) run_x <= next_x;
  end

  // table updates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t_valid <= '0;
    end else begin
      if (table_clear_entry) t_valid[entry] <= 1'b0;
      if (d_merge) t_valid[free_entry] <= 1'b1;
    end
  end

  always_comb begin
    free_entry = '0;
    for (int i = TABLE_DEPTH - 1; i >= 0; i--) begin
      if (!t_valid[i]) free_entry = 4'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (d_merge) begin
      for (int i = 0; i < TABLE_DEPTH; i++) begin
        if (t_valid[i] && t_val[i] == d_root) t_val[i] <= run_x;
      end
      t_key[free_entry] <= d_root;
      t_val[free_entry] <= run_x;
    end
  end

  // equivalence writes leave from registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) eq_wr_en <= 1'b0;
    else eq_wr_en <= eq_write;
  end

  always_ff @(posedge clk) begin
    if (eq_write) begin
      eq_wr_addr <= eq_write_addr;
      eq_wr_parent <= eq_write_parent;
    end
  end

  // blob bookkeeping, a cycle after the decision
  logic [LABEL_BITS-1:0] e_x;
  logic [LABEL_BITS-1:0] e_y;
  logic cur_y;
  logic prev_y;
  logic pick_cur;
  logic pick_prev;

  // The absorbed root's two bits are read in stage D from a copy of d_root, with the update
  // of stage E forwarded, so stage E only decodes and writes.
  always_comb begin
    pick_cur = alive_cur[d_pick];
    pick_prev = alive_prev[d_pick];
    if (e_merge) begin
      if (d_pick == e_y) begin
        pick_cur = 1'b0;
        pick_prev = 1'b0;
      end else if (d_pick == e_x) begin
        pick_cur = pick_cur | cur_y;
        pick_prev = pick_prev | prev_y;
      end
    end else if (e_set && d_pick == e_x) begin
      pick_cur = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e_set <= 1'b0;
      e_merge <= 1'b0;
    end else begin
      e_set <= set_cur && d_commit;
      e_merge <= d_merge;
    end
  end

  always_ff @(posedge clk) begin
    e_x <= d_merge ? run_x : set_label;
    e_y <= d_root;
    cur_y <= pick_cur;
    prev_y <= pick_prev;
  end

  logic [LABELS-1:0] onehot_x;
  logic [LABELS-1:0] onehot_y;

  always_comb begin
    onehot_x = '0;
    onehot_y = '0;
    onehot_x[e_x] = 1'b1;
    onehot_y[e_y] = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alive_prev <= '0;
      alive_cur <= '0;
      absorbed_prev <= '0;
      absorbed_cur <= '0;
    end else begin
      if (e_set) alive_cur <= alive_cur | onehot_x;
      if (e_merge) begin
        alive_cur <= (alive_cur & ~onehot_y) | (cur_y ? onehot_x : '0);
        alive_prev <= (alive_prev & ~onehot_y) | (prev_y ? onehot_x : '0);
        absorbed_cur <= absorbed_cur | onehot_y;
      end
      if (row_written) begin
        alive_prev <= d_ev.frame_last ? (alive_prev | alive_cur) : (alive_prev & ~alive_cur);
      end
      if (row_done) begin
        alive_prev <= d_ev.frame_last ? '0 : alive_cur;
        alive_cur <= '0;
        absorbed_prev <= d_ev.frame_last ? '0 : absorbed_cur;
        absorbed_cur <= '0;
      end
    end
  end

  // labels in use
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_use <= '0;
    end else begin
      logic [LABELS-1:0] next;
      next = in_use;
      if (bulk_free) next = next & ~absorbed_prev & ~(d_ev.frame_last ? absorbed_cur : '0);
      if (free_valid) next[free_label] = 1'b0;
      if (alloc) next[alloc_label] = 1'b1;
      in_use <= next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closed_pending <= '0;
      unlabeled <= '0;
      count_unlabeled_q <= 1'b0;
    end else begin
      closed_pending <= closed_pending + {9'd0, close_send} - {9'd0, free_valid};
      count_unlabeled_q <= count_unlabeled;
      if (row_done && d_ev.frame_last) unlabeled <= '0;
      else if (count_unlabeled_q && unlabeled != '1) unlabeled <= unlabeled + 1'b1;
    end
  end

  // row and frame bookkeeping
  logic started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      fetch_start <= 1'b0;
      cur_par <= 1'b0;
      lb_par <= 1'b0;
      written[0] <= '0;
      written[1] <= '0;
      deep_row <= 1'b0;
      flushed_row <= 1'b0;
    end else begin
      started <= 1'b1;
      fetch_start <= row_written || !started;
      if (lb_wr_en && !bist_hold) written[cur_par][lb_wr_beat] <= 1'b1;
      if (d_flush_start) flushed_row <= 1'b1;
      if (row_written) begin
        cur_par <= !cur_par;
        lb_par <= !cur_par;
        written[!cur_par] <= '0;
        if (d_ev.frame_last) written[cur_par] <= '0;
      end
      if (row_done) begin
        deep_row <= flushed_row && !d_ev.frame_last;
        flushed_row <= 1'b0;
      end
    end
  end

  // moment commands leave from a register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) mom_valid <= 1'b0;
    else if (cmd_send) mom_valid <= 1'b1;
    else if (mom_ready) mom_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (cmd_send) mom <= cmd;
  end

  // idle once no blob is open and nothing is in flight
  logic blobs_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) blobs_open <= 1'b0;
    else blobs_open <= |alive_prev || |alive_cur || |in_use;
  end

  assign idle = !a_valid && !b_valid && !c_valid && !d_valid && !e_set && !e_merge && wb_idle &&
                !mom_valid && !has_event && !blobs_open && !eq_wr_en;

  // checks
  /* verilator lint_off SYNCASYNCNET */
  a_alloc_scan: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) lo_found == hi_found);
  a_bist_idle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $rose(bist_hold) |-> idle);
  a_no_orphan: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (join_emit && !join_ev.row_end && !join_ev.seg) |-> !has_event);
  a_free_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) free_valid |-> (in_use[free_label] && closed_pending != '0));
  a_table_merge: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) d_merge |-> !table_full);
  /* verilator lint_on SYNCASYNCNET */

endmodule
