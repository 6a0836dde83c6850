// Connected-component labeler. Each run arrives with the numbers of the previous row's runs
// that it touches, so every contact is one read of the run table, where the previous row's
// runs left their labels, and one parent read in the equivalence macro. The first root a run
// meets becomes its label and every other root it meets is merged into it. A parent that was
// absorbed after its label was written is chased through the macro. Closures leave at each
// row end into a closing set, and a scanner moves them into the closure queue for the moment
// store, so the next row never waits for them.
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

  output logic close_valid,
  input  logic close_ready,
  output close_t close,

  input  logic free_valid,
  input  logic [LABEL_BITS-1:0] free_label,

  input  bist_req_t bist_req_lb,
  input  bist_req_t bist_req_eq,
  input  logic bist_hold,
  output logic idle,
  output logic [5*32-1:0] bist_dout_lb,
  output logic [15:0] bist_dout_eq
);

  localparam int QUEUE_BITS = 9;
  localparam int QUEUE_ENTRIES = 512;

  // An event's control travels through the stages. Its run's figures for the moment store
  // wait in the payload queue instead, from stage J to stage D, so that the wide registers stay
  // off the stages that read the label sets.
  typedef struct packed {
    logic token;
    logic row_last;
    logic frame_last;
    logic contact;
    logic [RUN_INDEX_BITS-1:0] index;
    logic pair;
    logic first;
    logic last;
    logic split_head;
  } event_t;

  typedef struct packed {
    logic [Y_BITS-1:0] y;
    logic [EDGE_BITS-1:0] l16;
    logic [EDGE_BITS-1:0] r16;
    logic [RUN_AREA_BITS-1:0] area;
    logic [RUN_SUM_W_BITS-1:0] sum_w;
    logic [RUN_SUM_WX_BITS-1:0] sum_wx;
  } payload_t;

  // Labels that select one bit of the 512-bit sets are also held predecoded, as three one-hot
  // groups of eight, so that each one-hot line is a single AND gate from registers.
  function automatic logic [23:0] predecode(input logic [LABEL_BITS-1:0] label);
    logic [23:0] lines;
    lines = '0;
    lines[label[2:0]] = 1'b1;
    lines[8 + label[5:3]] = 1'b1;
    lines[16 + label[8:6]] = 1'b1;
    return lines;
  endfunction

  function automatic logic [LABELS-1:0] onehot_of(input logic [23:0] lines);
    logic [LABELS-1:0] bits;
    for (int i = 0; i < LABELS; i++) begin
      bits[i] = lines[i % 8] & lines[8 + (i / 8) % 8] & lines[16 + i / 64];
    end
    return bits;
  endfunction

  if (LABEL_BITS != 9 || LABELS != 512) begin : g_predecode_check
    $error("the predecoded labels assume 512 labels of 9 bits");
  end

  logic [23:0] e_x_pre;
  logic [23:0] e_y_pre;
  logic [23:0] d_root_pre;

  // run table: four macros, {row parity, index bit 1}, two entries a word
  logic [3:0] rt_rd_en;
  logic [1:0][7:0] rt_rd_addr;
  logic [3:0][31:0] rt_rd_data;
  logic [3:0] rt_wr_en;
  logic [7:0] rt_wr_addr;
  logic [31:0] rt_wr_data;
  logic [31:0] rt_wr_mask;

  for (genvar m = 0; m < 4; m++) begin : g_table
    dwa_sram_2p256x32 u_table (
      .clk(clk),
      .scan_en(scan_en),
      .rd_en(rt_rd_en[m] && !bist_hold),
      .rd_addr(rt_rd_addr[m % 2]),
      .rd_data(rt_rd_data[m]),
      .wr_en(rt_wr_en[m] && !bist_hold),
      .wr_addr(rt_wr_addr),
      .wr_data(rt_wr_data),
      .wr_mask(rt_wr_mask),
      .bist_req(bist_req_lb)
    );
  end

  // closure queue
  logic cq_rd_en;
  logic [7:0] cq_rd_addr;
  logic [31:0] cq_rd_data;
  logic cq_wr_en;
  logic [7:0] cq_wr_addr;
  logic [31:0] cq_wr_data;
  logic [31:0] cq_wr_mask;

  dwa_sram_2p256x32 u_queue (
    .clk(clk),
    .scan_en(scan_en),
    .rd_en(cq_rd_en && !bist_hold),
    .rd_addr(cq_rd_addr),
    .rd_data(cq_rd_data),
    .wr_en(cq_wr_en && !bist_hold),
    .wr_addr(cq_wr_addr),
    .wr_data(cq_wr_data),
    .wr_mask(cq_wr_mask),
    .bist_req(bist_req_lb)
  );

  assign bist_dout_lb = {cq_rd_data, rt_rd_data[3], rt_rd_data[2], rt_rd_data[1], rt_rd_data[0]};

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

  // pipeline state
  logic t_valid;
  event_t t_ev;
  logic a_valid;
  event_t a_ev;
  logic a_go;
  logic b_valid;
  event_t b_ev;
  logic b_stale;
  logic b_free;
  logic b_go;
  logic c_valid;
  event_t c_ev;
  logic c_free;
  logic c_go;
  logic d_valid;
  event_t d_ev;
  logic d_free;
  logic d_done;
  logic d_merge;
  logic [LABEL_BITS-1:0] d_root;
  logic [LABEL_BITS-1:0] run_x;
  logic e_set;
  logic e_merge;
  logic e_turn;
  logic e_frame_last;
  logic [LABEL_BITS-1:0] e_x;
  logic [LABEL_BITS-1:0] e_y;
  logic c_chase_now;
  logic d_labeled;
  logic c_unlabeled_d;

  // rows in the pipeline: J may run one row ahead of D
  logic j_par;
  logic [1:0] d_row;
  logic d_par;
  logic j_busy;
  logic [RUN_INDEX_BITS-1:0] j_index;
  logic [1:0][RUN_INDEX_BITS:0] landed;
  logic [1:0] rows_ahead;

  // Stage J: one event per contact, or one for a run without contact or a row end. An event
  // reads two neighbouring contacts at once, and stage A splits it again when both carry
  // different labels, so a run that meets one blob twice costs one cycle.
  logic [RUN_INDEX_BITS-1:0] j_next;
  logic [RUN_INDEX_BITS-1:0] j_second;
  logic j_pair;
  logic j_last;
  logic j_wait;
  logic j_emit;
  event_t j_ev;

  assign j_next = j_busy ? j_index : run.first;
  assign j_second = j_next + 1'b1;
  assign j_pair = run.contact && !run.token && j_next != run.last;
  assign j_last = run.token || !run.contact || j_next == run.last || (j_pair && j_second == run.last);
  // A contact reads only table entries whose write has landed, and J starts no row while
  // it is already two row ends ahead of D, because that row's half is not yet D's.
  assign j_wait = rows_ahead == 2'd2 ||
                  (run.contact && !run.token && {1'b0, j_pair ? j_second : j_next} >= landed[!j_par]);
  // J issues against credits of the landing queue, counted from registers, so the table's
  // read enable does not wait for the stall of the stages behind.
  logic [2:0] q_count;
  logic l_valid;
  logic j_credit;

  assign j_credit = ({1'b0, q_count} + {3'd0, t_valid} + {3'd0, l_valid}) < 4'd4;
  assign j_emit = run_valid && j_credit && !bist_hold && !j_wait;
  assign run_ready = j_emit && j_last;

  always_comb begin
    j_ev.token = run.token;
    j_ev.row_last = run.row_last && j_last;
    j_ev.frame_last = run.frame_last;
    j_ev.contact = run.contact && !run.token;
    j_ev.index = j_next;
    j_ev.pair = j_pair;
    j_ev.first = !j_busy;
    j_ev.last = j_last;
    j_ev.split_head = 1'b0;
  end

  // Payload queue: one entry for each event that J emits, taken off when stage D is done with
  // the event, or with the second of the two that stage A makes of a split. J's credits hold at
  // most four events in stages T, L and A, and stages B, C and D hold one each, so eight
  // entries never fill.
  payload_t pq [8];
  logic [2:0] pq_wr;
  logic [2:0] pq_rd;
  payload_t d_pl;

  always_ff @(posedge clk) begin
    if (j_emit) begin
      pq[pq_wr].y <= run.y;
      pq[pq_wr].l16 <= run.l16;
      pq[pq_wr].r16 <= run.r16;
      pq[pq_wr].area <= run.area;
      pq[pq_wr].sum_w <= run.sum_w;
      pq[pq_wr].sum_wx <= run.sum_wx;
    end
  end

  assign d_pl = pq[pq_rd];

  always_comb begin
    rt_rd_en = '0;
    rt_rd_en[{!j_par, j_next[1]}] = j_emit && j_ev.contact;
    if (j_pair) rt_rd_en[{!j_par, j_second[1]}] = j_emit;
    for (int bank = 0; bank < 2; bank++) begin
      rt_rd_addr[bank] = (j_next[1] == 1'(bank)) ? j_next[9:2] : j_second[9:2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      j_busy <= 1'b0;
      j_index <= '0;
      j_par <= 1'b0;
    end else if (j_emit) begin
      j_busy <= !j_last;
      j_index <= j_pair ? j_second + 1'b1 : j_second;
      if (j_ev.row_last) j_par <= !j_par;
    end
  end

  // stage T: the macros read; stage L: the entries land and go into the landing queue
  event_t l_ev;
  logic [1:0][31:0] rt_raw;
  logic t_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t_valid <= 1'b0;
      l_valid <= 1'b0;
    end else begin
      t_valid <= j_emit;
      l_valid <= t_valid;
    end
  end

  // the read data lands in registers with no enable, behind a select set a cycle ahead
  always_ff @(posedge clk) begin
    if (j_emit) begin
      t_ev <= j_ev;
      t_half <= !j_par;
    end
    l_ev <= t_ev;
    rt_raw[0] <= t_half ? rt_rd_data[2] : rt_rd_data[0];
    rt_raw[1] <= t_half ? rt_rd_data[3] : rt_rd_data[1];
  end

  logic [1:0][15:0] l_pick;

  always_comb begin
    logic [RUN_INDEX_BITS-1:0] second;
    logic [31:0] word0;
    logic [31:0] word1;
    second = l_ev.index + 1'b1;
    word0 = rt_raw[l_ev.index[1]];
    word1 = rt_raw[second[1]];
    l_pick[0] = l_ev.index[0] ? word0[31:16] : word0[15:0];
    l_pick[1] = second[0] ? word1[31:16] : word1[15:0];
  end

  // landing queue of four; its head is stage A
  event_t q_ev [4];
  logic [1:0][15:0] q_entry [4];
  logic [1:0] q_rd;
  logic [1:0] q_wr;

  always_ff @(posedge clk) begin
    if (l_valid) begin
      q_ev[q_wr] <= l_ev;
      q_entry[q_wr] <= l_pick;
    end
  end

  // stage A: the entry is known and its parent is read
  logic [1:0][15:0] a_both;
  logic [1:0] a_has;
  logic a_split;
  logic a_splitting;
  logic a_out_labeled;
  logic a_out_unlabeled;
  logic a_out_first;
  logic a_out_last;
  logic [15:0] a_entry;
  logic a_labeled;
  logic a_unlabeled;
  logic a_read;
  logic a_collide;
  logic a_done;

  assign a_valid = q_count != '0;
  assign a_ev = q_ev[q_rd];
  assign a_both = q_entry[q_rd];
  assign a_has[0] = a_ev.contact && !a_split;
  assign a_has[1] = a_ev.pair;

  // Two entries with two different labels go on as two events, the first one now.
  assign a_splitting = a_ev.pair && !a_split && !a_both[0][LABEL_BITS] && !a_both[1][LABEL_BITS] &&
                       a_both[0][LABEL_BITS-1:0] != a_both[1][LABEL_BITS-1:0];

  always_comb begin
    a_out_labeled = 1'b0;
    a_out_unlabeled = 1'b0;
    a_entry = a_both[0];
    if (a_splitting) begin
      a_out_labeled = 1'b1;
    end else begin
      if (a_has[0] && !a_both[0][LABEL_BITS]) a_out_labeled = 1'b1;
      else if (a_has[1] && !a_both[1][LABEL_BITS]) begin
        a_out_labeled = 1'b1;
        a_entry = a_both[1];
      end
      a_out_unlabeled = (a_has[0] && a_both[0][LABEL_BITS]) || (a_has[1] && a_both[1][LABEL_BITS]);
    end
    a_out_first = a_ev.first && !a_split;
    a_out_last = a_ev.last && !a_splitting;
  end

  assign a_labeled = a_out_labeled;
  assign a_unlabeled = a_out_unlabeled;
  assign a_read = a_labeled;
  assign a_go = a_valid && b_free && !bist_hold && !c_chase_now;
  assign a_done = a_go && !a_splitting;
  assign a_collide = eq_wr_en && eq_wr_addr == a_entry[LABEL_BITS-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_rd <= '0;
      q_wr <= '0;
      q_count <= '0;
      a_split <= 1'b0;
    end else begin
      if (l_valid) q_wr <= q_wr + 1'b1;
      if (a_done) q_rd <= q_rd + 1'b1;
      q_count <= q_count + {2'd0, l_valid} - {2'd0, a_done};
      if (a_done) a_split <= 1'b0;
      else if (a_go && a_splitting) a_split <= 1'b1;
    end
  end

  // stage B: parent read in flight
  logic [LABEL_BITS-1:0] b_label;
  logic b_labeled;
  logic b_unlabeled;

  assign b_go = b_valid && c_free;
  assign b_free = !b_valid || b_go;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_stale <= 1'b0;
    end else if (b_free) begin
      b_valid <= a_go;
      b_stale <= a_collide;
    end else if (c_chase_now) begin
      // the chase's read lands over the parent that this event is waiting to use
      b_stale <= 1'b1;
    end
  end

  // The events of stages B and C wait in two registers a stage, written in turn: the one that
  // the stage does not hold takes the event before it in every cycle, and the stage turns to it
  // when the event moves on. The wide registers so load by a register's select, and only the
  // select waits for the late decision of the stages behind.
  event_t a_next_ev;
  event_t b_slot [2];
  logic b_cur;
  event_t c_slot [2];
  logic c_cur;

  always_comb begin
    a_next_ev = a_ev;
    a_next_ev.first = a_out_first;
    a_next_ev.last = a_out_last;
    a_next_ev.row_last = a_ev.row_last && a_out_last;
    a_next_ev.split_head = a_splitting;
  end

  assign b_ev = b_slot[b_cur];
  assign c_ev = c_slot[c_cur];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_cur <= 1'b0;
      c_cur <= 1'b0;
    end else begin
      if (b_free && a_go) b_cur <= !b_cur;
      if (c_free && b_go) c_cur <= !c_cur;
    end
  end

  always_ff @(posedge clk) begin
    b_slot[!b_cur] <= a_next_ev;
    c_slot[!c_cur] <= b_ev;
  end

  always_ff @(posedge clk) begin
    if (b_free && a_go) begin
      b_label <= a_entry[LABEL_BITS-1:0];
      b_labeled <= a_labeled;
      b_unlabeled <= a_unlabeled;
    end
  end

  // parent read data straight into a register, held until the next read lands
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

  // absorbed labels, this row and the previous one
  logic [LABELS-1:0] absorbed_prev;
  logic [LABELS-1:0] absorbed_cur;

  // stage C: resolve the root, chasing a parent that was absorbed after its label was written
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
  logic c_labeled;
  logic c_unlabeled;
  logic c_chased;
  logic [LABEL_BITS-1:0] c_stored;
  logic c_compress;
  logic c_resolved;
  logic c_chase;
  logic c_reread;
  logic c_absorbed;

  assign c_parent = (c_state == C_LAND) ? eq_q : c_p;

  always_comb begin
    logic [LABEL_BITS-1:0] r;
    // A label that the vectors show absorbed cannot be stage D's root, which is live, so the
    // chase is decided before stage D's own merge is known.
    r = c_parent;
    if (e_merge && r == e_y) r = e_x;
    c_absorbed = absorbed_prev[r] || absorbed_cur[r];
    c_root = (d_merge && r == d_root) ? run_x : r;
    c_resolved = 1'b0;
    c_chase = 1'b0;
    c_reread = 1'b0;
    if (c_valid) begin
      case (c_state)
        C_NONE: c_resolved = 1'b1;
        C_LAND, C_HAVE: begin
          if (c_absorbed) c_chase = 1'b1;
          else c_resolved = 1'b1;
        end
        C_ISSUE: c_reread = !(eq_wr_en && eq_wr_addr == c_addr);
        default: ;
      endcase
    end
  end

  // A chase is issued from state C_ISSUE a cycle after it is found, so that the parent read
  // port and stage A see it from a register.
  assign c_chase_now = c_reread;
  assign c_go = c_valid && c_resolved && d_free;
  assign c_free = !c_valid || c_go;

  assign eq_rd_en = (a_go && a_read) || c_reread;
  assign eq_rd_addr = c_reread ? c_addr : a_entry[LABEL_BITS-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_state <= C_NONE;
    end else if (c_free) begin
      c_valid <= b_go;
      if (!b_labeled) c_state <= C_NONE;
      else if (b_stale) c_state <= C_ISSUE;
      else c_state <= C_LAND;
    end else if (c_chase) begin
      c_state <= C_ISSUE;
    end else if (c_reread) begin
      c_state <= C_WAIT;
    end else if (c_state == C_WAIT) begin
      c_state <= C_LAND;
    end else if (c_state == C_LAND) begin
      c_state <= C_HAVE;
    end
  end

  always_ff @(posedge clk) begin
    if (c_free && b_go) begin
      c_addr <= b_label;
      c_stored <= b_label;
      c_labeled <= b_labeled;
      c_unlabeled <= b_unlabeled;
      c_chased <= 1'b0;
    end else if (c_chase) begin
      c_addr <= c_root;
      c_chased <= 1'b1;
    end
    if (c_state == C_LAND || c_state == C_HAVE) c_p <= c_root;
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
  logic turn_free;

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
      cand_fresh <= !(alloc || free_valid || turn_free);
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

  // blob state
  logic [LABELS-1:0] alive_prev;
  logic [LABELS-1:0] alive_cur;
  logic [LABELS-1:0] closing;
  logic [LABELS-1:0] closing_last;
  logic closing_any;
  logic fe_pending;
  logic [15:0] fe_count;
  logic held_any;
  logic [15:0] unlabeled;
  logic count_unlabeled_q;

  // stage D: decide, merge, allocate, and the row end
  typedef enum logic [0:0] {
    D_MAIN,
    D_FLAG
  } d_state_e;

  d_state_e d_state;
  logic run_has_x;
  logic run_ovf;
  logic [RUN_INDEX_BITS-1:0] d_index;

  logic mom_free;
  logic cmd_send;
  mom_cmd_t cmd;
  logic eq_write;
  logic [LABEL_BITS-1:0] eq_write_addr;
  logic [LABEL_BITS-1:0] eq_write_parent;
  logic set_cur;
  logic [LABEL_BITS-1:0] set_label;
  logic count_unlabeled;
  logic table_write;
  logic [LABEL_BITS:0] table_entry;
  logic turn;
  logic [LABEL_BITS-1:0] next_x;
  logic next_has_x;
  logic next_ovf;
  d_state_e d_next;
  logic d_commit;
  logic pick_cur;
  logic pick_prev;

  assign mom_free = !mom_valid || mom_ready;

  // A row end that would close a blob waits while the previous frame's mark is still to be
  // queued. The test reads registers only: the blobs that end are those alive in the previous
  // row and not in this one, less the roots that stage E and this event are about to give a
  // run. Where it errs, it waits. A frame's last row end always waits for the mark, and for a
  // frame's last turn in stage E, whose mark is set a cycle later: one mark pends at a time, and
  // a second frame end would take over its count.
  //
  // The two sets are taken a cycle late, from registers, so that the 512-bit reductions stay off
  // the decision's path. Between row turns neither set grows from one cycle to the next: a root
  // leaves the kept ones only when stage E or this row's vector takes it on, a merge gives the run's
  // own label, already in this row, the absorbed label's bits, and a set only adds to this row. An
  // event that stage D holds may give stage E a set, so it counts in the second set. In the cycle of
  // a turn's vector update and the one after it, the late sets are stale, and a row end waits.
  logic [LABELS-1:0] prev_next;
  logic [LABELS-1:0] cur_next;
  logic turn_wait;
  logic ends_now;
  logic ends_q;
  logic turn_seen_q;

  always_comb begin
    logic [LABELS-1:0] keep;
    keep = '0;
    if (d_valid && d_labeled) keep = keep | onehot_of(d_root_pre);
    if (e_set || e_merge) keep = keep | onehot_of(e_x_pre);
    if (e_merge) keep = keep | onehot_of(e_y_pre);
    ends_now = |(alive_prev & ~alive_cur & ~keep);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ends_q <= 1'b1;
      turn_seen_q <= 1'b1;
    end else begin
      ends_q <= ends_now;
      turn_seen_q <= e_turn;
    end
  end

  always_comb begin
    if (d_ev.frame_last) turn_wait = fe_pending || (e_turn && e_frame_last);
    else turn_wait = fe_pending && (e_turn || turn_seen_q || ends_q);
  end

  always_comb begin
    logic has_x;
    logic need_cmd;
    logic blocked;
    logic unlab;
    logic [LABEL_BITS-1:0] x;
    d_done = 1'b0;
    d_commit = 1'b0;
    d_next = d_state;
    d_merge = 1'b0;
    cmd_send = 1'b0;
    cmd = '0;
    cmd.y = d_pl.y;
    cmd.l16 = d_pl.l16;
    cmd.r16 = d_pl.r16;
    cmd.area = d_pl.area;
    cmd.sum_w = d_pl.sum_w;
    cmd.sum_wx = d_pl.sum_wx;
    eq_write = 1'b0;
    eq_write_addr = d_root;
    eq_write_parent = run_x;
    set_cur = 1'b0;
    set_label = d_root;
    alloc = 1'b0;
    count_unlabeled = 1'b0;
    table_write = 1'b0;
    table_entry = {1'b0, run_x};
    turn = 1'b0;
    has_x = d_ev.first ? 1'b0 : run_has_x;
    x = run_x;
    next_x = run_x;
    next_has_x = has_x;
    next_ovf = (d_ev.first ? 1'b0 : run_ovf) | c_unlabeled_d;
    need_cmd = 1'b0;
    blocked = 1'b0;
    unlab = 1'b0;
    if (d_valid) begin
      case (d_state)
        D_MAIN: begin
          if (d_ev.token) begin
            if (turn_wait) blocked = 1'b1;
          end else begin
            if (d_labeled && !has_x) begin
              need_cmd = 1'b1;
              cmd.op = MOM_ADD;
              cmd.dst = d_root;
              next_x = d_root;
              next_has_x = 1'b1;
              set_cur = 1'b1;
            end else if (d_labeled && d_root != x) begin
              need_cmd = 1'b1;
              cmd.op = MOM_MERGE;
              cmd.dst = x;
              cmd.src = d_root;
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
              end else if (cand_fresh && !cand_any && !held_any) begin
                unlab = 1'b1;
              end else begin
                blocked = 1'b1;
              end
            end
            if (need_cmd && !mom_free) blocked = 1'b1;
            if (d_ev.row_last && turn_wait) blocked = 1'b1;
          end
          if (!blocked) begin
            d_commit = 1'b1;
            cmd_send = need_cmd;
            d_merge = need_cmd && cmd.op == MOM_MERGE;
            if (d_merge) eq_write = 1'b1;
            if (need_cmd && cmd.op == MOM_NEW) begin
              alloc = 1'b1;
              eq_write = 1'b1;
              eq_write_addr = alloc_label;
              eq_write_parent = alloc_label;
            end
            count_unlabeled = unlab;
            if (d_ev.last && !d_ev.token) begin
              table_write = 1'b1;
              table_entry = {unlab, next_x};
            end
            if (d_ev.last && !d_ev.token && next_ovf && next_has_x) begin
              d_next = D_FLAG;
            end else begin
              d_done = 1'b1;
              turn = d_ev.row_last;
            end
          end
        end
        D_FLAG: begin
          cmd.op = MOM_FLAG;
          cmd.dst = run_x;
          if (mom_free && !(d_ev.row_last && turn_wait)) begin
            cmd_send = 1'b1;
            d_done = 1'b1;
            turn = d_ev.row_last;
            d_next = D_MAIN;
          end
        end
        default: d_next = D_MAIN;
      endcase
    end
  end

  assign d_free = !d_valid || d_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      d_state <= D_MAIN;
      run_has_x <= 1'b0;
      run_ovf <= 1'b0;
      pq_wr <= '0;
      pq_rd <= '0;
    end else begin
      if (j_emit) pq_wr <= pq_wr + 1'b1;
      if (d_valid && d_done && !d_ev.split_head) pq_rd <= pq_rd + 1'b1;
      if (d_free) begin
        d_valid <= c_go;
        d_state <= D_MAIN;
      end else begin
        d_state <= d_next;
      end
      if (d_commit) begin
        run_has_x <= next_has_x;
        run_ovf <= next_ovf;
      end
    end
  end

  // Stage D's registers load whenever D is free, so that their enable does not wait for stage
  // C's chase decision; d_valid says whether the event is D's.
  always_ff @(posedge clk) begin
    if (d_free) begin
      d_ev <= c_ev;
      d_root <= c_root;
      d_root_pre <= predecode(c_root);
      d_labeled <= c_labeled;
      c_unlabeled_d <= c_unlabeled;
    end
    if (d_commit) run_x <= next_x;
  end

  // Run table writes leave from registers, a cycle after the decision, and take the run's
  // label from run_x then, so the decision does not reach the macro's data pins. The run's
  // number counts within D's row, and a write carries D's row count, whose low bit is the half.
  logic [RUN_INDEX_BITS-1:0] w_index;
  logic w_en;
  logic [LABEL_BITS:0] w_entry;
  logic [1:0] w_row;
  logic w_par;
  logic tw_q;
  logic tw_unlabeled;
  logic [RUN_INDEX_BITS-1:0] tw_index;
  logic [1:0] tw_row;

  assign d_par = d_row[0];
  assign w_par = w_row[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_index <= '0;
      d_row <= '0;
      w_en <= 1'b0;
      tw_q <= 1'b0;
    end else begin
      tw_q <= table_write;
      w_en <= tw_q;
      if (table_write) d_index <= d_index + 1'b1;
      if (turn) begin
        d_index <= '0;
        d_row <= d_row + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (table_write) begin
      tw_index <= d_index;
      tw_unlabeled <= table_entry[LABEL_BITS];
      tw_row <= d_row;
    end
    if (tw_q) begin
      w_index <= tw_index;
      w_entry <= {tw_unlabeled, run_x};
      w_row <= tw_row;
    end
  end

  always_comb begin
    rt_wr_en = '0;
    rt_wr_en[{w_par, w_index[1]}] = w_en;
  end

  assign rt_wr_addr = w_index[9:2];
  assign rt_wr_data = {2{{(15 - LABEL_BITS){1'b0}}, w_entry}};
  assign rt_wr_mask = w_index[0] ? 32'hFFFF_0000 : 32'h0000_FFFF;

  // Entries of each half whose write has landed. A half starts empty when D turns into it.
  // Only writes of D's row and the row before count. When D turns in two consecutive cycles,
  // the last write of the row two back lands after D has cleared its half for the new row.
  logic w_counts;

  assign w_counts = w_row == d_row || w_row == 2'(d_row - 1'b1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      landed <= '0;
    end else begin
      if (w_en && w_counts) landed[w_par] <= {1'b0, w_index} + 1'b1;
      if (turn) landed[!d_par] <= '0;
    end
  end

  // row ends that J has passed and D has not
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) rows_ahead <= '0;
    else rows_ahead <= rows_ahead + {1'b0, j_emit && j_ev.row_last} - {1'b0, turn};
  end

  // Equivalence writes leave from registers. A contact that had to chase writes the root it
  // found as its stored label's parent when stage D does not write, so that the next contact
  // through that label reads the root at once.
  assign c_compress = c_go && c_chased && !eq_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) eq_wr_en <= 1'b0;
    else eq_wr_en <= eq_write || c_compress;
  end

  always_ff @(posedge clk) begin
    if (eq_write) begin
      eq_wr_addr <= eq_write_addr;
      eq_wr_parent <= eq_write_parent;
    end else if (c_compress) begin
      eq_wr_addr <= c_stored;
      eq_wr_parent <= c_root;
    end
  end

  // stage E: blob bits, a cycle after the decision
  logic cur_y;
  logic prev_y;

  // The absorbed root's two bits are read in stage D with the update of stage E forwarded.
  always_comb begin
    pick_cur = alive_cur[d_root];
    pick_prev = alive_prev[d_root];
    if (e_merge) begin
      if (d_root == e_y) begin
        pick_cur = 1'b0;
        pick_prev = 1'b0;
      end else if (d_root == e_x) begin
        pick_cur = pick_cur | cur_y;
        pick_prev = pick_prev | prev_y;
      end
    end else if (e_set && d_root == e_x) begin
      pick_cur = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e_set <= 1'b0;
      e_merge <= 1'b0;
      e_turn <= 1'b0;
    end else begin
      e_set <= set_cur && d_commit;
      e_merge <= d_merge;
      e_turn <= turn;
    end
  end

  always_ff @(posedge clk) begin
    e_x <= d_merge ? run_x : set_label;
    e_y <= d_root;
    e_x_pre <= d_merge ? predecode(run_x) : predecode(set_label);
    e_y_pre <= predecode(d_root);
    cur_y <= pick_cur;
    prev_y <= pick_prev;
    if (turn) begin
      e_frame_last <= d_ev.frame_last;
    end
  end

  logic [LABELS-1:0] onehot_x;
  logic [LABELS-1:0] onehot_y;
  logic [LABELS-1:0] absorbed_next;
  logic [LABELS-1:0] closures;

  always_comb begin
    onehot_x = onehot_of(e_x_pre);
    onehot_y = onehot_of(e_y_pre);
    cur_next = alive_cur;
    prev_next = alive_prev;
    absorbed_next = absorbed_cur;
    if (e_set) cur_next = cur_next | onehot_x;
    if (e_merge) begin
      cur_next = (cur_next & ~onehot_y) | (cur_y ? onehot_x : '0);
      prev_next = (prev_next & ~onehot_y) | (prev_y ? onehot_x : '0);
      absorbed_next = absorbed_next | onehot_y;
    end
    if (e_frame_last) closures = prev_next | cur_next;
    else closures = prev_next & ~cur_next;
  end

  // closure scanner state
  logic [3:0] scan_group;
  logic [31:0] scan_word;
  logic [4:0] scan_low;
  logic scan_hit;
  logic scan_push;
  logic fe_push;
  logic [LABELS-1:0] scan_clear;
  logic [15:0] group_any;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alive_prev <= '0;
      alive_cur <= '0;
      absorbed_prev <= '0;
      absorbed_cur <= '0;
      closing <= '0;
      closing_last <= '0;
    end else begin
      closing <= closing & ~scan_clear;
      closing_last <= closing_last & ~scan_clear;
      if (e_turn) begin
        closing <= (closing & ~scan_clear) | closures;
        if (e_frame_last) closing_last <= (closing_last & ~scan_clear) | cur_next;
        alive_prev <= e_frame_last ? '0 : cur_next;
        alive_cur <= '0;
        absorbed_prev <= e_frame_last ? '0 : absorbed_next;
        absorbed_cur <= '0;
      end else begin
        alive_prev <= prev_next;
        alive_cur <= cur_next;
        absorbed_cur <= absorbed_next;
      end
    end
  end

  assign turn_free = e_turn;

  // labels in use
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_use <= '0;
    end else begin
      logic [LABELS-1:0] next;
      next = in_use;
      if (e_turn) next = next & ~absorbed_prev & ~(e_frame_last ? absorbed_next : '0);
      if (free_valid) next[free_label] = 1'b0;
      if (alloc) next[alloc_label] = 1'b1;
      in_use <= next;
    end
  end

  // unlabeled runs of the frame, and the frame-end mark to queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unlabeled <= '0;
      count_unlabeled_q <= 1'b0;
      fe_pending <= 1'b0;
      fe_count <= '0;
    end else begin
      count_unlabeled_q <= count_unlabeled;
      // The frame's last run, when unlabeled, is counted in the cycle of its turn.
      if (e_turn && e_frame_last) begin
        fe_pending <= 1'b1;
        fe_count <= (count_unlabeled_q && unlabeled != '1) ? unlabeled + 1'b1 : unlabeled;
        unlabeled <= '0;
      end else begin
        if (fe_push) fe_pending <= 1'b0;
        if (count_unlabeled_q && unlabeled != '1) unlabeled <= unlabeled + 1'b1;
      end
    end
  end

  // closure scanner: the first group with a closing label is picked a cycle ahead, then its
  // lowest label goes into the queue
  logic [QUEUE_BITS:0] cq_count;
  logic cq_room;
  logic [2:0] fc_count;

  always_comb begin
    for (int g = 0; g < 16; g++) group_any[g] = |closing[32*g +: 32];
  end

  assign closing_any = |group_any;
  assign scan_word = closing[32*scan_group +: 32];

  dwa_label_first #(.GROUPS(2)) u_scan (
    .bits(scan_word),
    .found(scan_hit),
    .index(scan_low)
  );

  assign cq_room = cq_count < 10'(QUEUE_ENTRIES - 2);
  // The queue stands still while scan_en stops the macros' clocks, so that no entry is lost or read
  // twice from a macro that did not move.
  assign scan_push = scan_hit && cq_room && !bist_hold && !scan_en;
  assign fe_push = fe_pending && !closing_any && !e_turn && !scan_push && cq_room && fc_count != 3'd4 &&
                   !bist_hold && !scan_en;

  always_comb begin
    scan_clear = '0;
    scan_clear[{scan_group, scan_low}] = scan_push;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_group <= '0;
    end else begin
      scan_group <= '0;
      for (int g = 15; g >= 0; g--) begin
        if (group_any[g]) scan_group <= 4'(g);
      end
    end
  end

  // Closure queue: 16-bit entries, two a word, written through the bit mask. A frame-end mark
  // keeps its count in a small queue of its own beside it.
  logic [QUEUE_BITS-1:0] cq_wr_ptr;
  logic [QUEUE_BITS-1:0] cq_rd_ptr;
  logic [QUEUE_BITS:0] cq_stored;
  logic cq_wr_q;
  logic [1:0] cq_flight;
  logic [1:0] cq_half;
  logic [1:0] head_count;
  close_t head [2];
  close_t head_new;
  logic [31:0] cq_raw;
  logic [15:0] cq_entry;
  logic head_pop;
  logic head_push;
  logic [9:0] outstanding;
  logic [15:0] fc_value [4];
  logic [1:0] fc_wr;
  logic [1:0] fc_rd;
  logic fc_pop;
  logic [QUEUE_BITS-1:0] cq_wr_index;
  logic [15:0] cq_wr_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cq_wr_en <= 1'b0;
    end else begin
      cq_wr_en <= scan_push || fe_push;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_push) cq_wr_entry <= {1'b0, closing_last[{scan_group, scan_low}], 5'd0, scan_group, scan_low};
    else if (fe_push) cq_wr_entry <= {1'b1, 15'd0};
    if (scan_push || fe_push) cq_wr_index <= cq_wr_ptr;
  end

  assign cq_wr_addr = cq_wr_index[QUEUE_BITS-1:1];
  assign cq_wr_data = {cq_wr_entry, cq_wr_entry};
  assign cq_wr_mask = cq_wr_index[0] ? 32'hFFFF_0000 : 32'h0000_FFFF;
  assign head_pop = close_valid && close_ready;
  assign cq_rd_en = cq_stored != '0 && ({1'b0, head_count} + {1'b0, cq_flight[0]} + {1'b0, cq_flight[1]}) < 3'd2 &&
                    !bist_hold && !scan_en;
  assign cq_rd_addr = cq_rd_ptr[QUEUE_BITS-1:1];
  assign head_push = cq_flight[1];
  assign fc_pop = head_push && cq_entry[15];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cq_wr_ptr <= '0;
      cq_rd_ptr <= '0;
      cq_stored <= '0;
      cq_count <= '0;
      cq_wr_q <= 1'b0;
      cq_flight <= '0;
      head_count <= '0;
      outstanding <= '0;
      fc_wr <= '0;
      fc_rd <= '0;
      fc_count <= '0;
    end else begin
      cq_wr_q <= cq_wr_en && !bist_hold;
      if (scan_push || fe_push) cq_wr_ptr <= cq_wr_ptr + 1'b1;
      if (cq_rd_en) cq_rd_ptr <= cq_rd_ptr + 1'b1;
      // an entry is read no earlier than the cycle after its write
      cq_stored <= cq_stored + {9'd0, cq_wr_q} - {9'd0, cq_rd_en};
      cq_count <= cq_count + {9'd0, scan_push || fe_push} - {9'd0, head_pop};
      cq_flight <= {cq_flight[0], cq_rd_en};
      head_count <= head_count + {1'b0, head_push} - {1'b0, head_pop};
      outstanding <= outstanding + {9'd0, head_pop && !close.frame_end} - {9'd0, free_valid};
      if (fe_push) fc_wr <= fc_wr + 1'b1;
      if (fc_pop) fc_rd <= fc_rd + 1'b1;
      fc_count <= fc_count + {2'd0, fe_push} - {2'd0, fc_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (fe_push) fc_value[fc_wr] <= fe_count;
  end

  always_ff @(posedge clk) begin
    cq_raw <= cq_rd_data;
    cq_half <= {cq_half[0], cq_rd_ptr[0]};
  end

  assign cq_entry = cq_half[1] ? cq_raw[31:16] : cq_raw[15:0];

  always_comb begin
    head_new.frame_end = cq_entry[15];
    head_new.last_row = cq_entry[14];
    head_new.label = cq_entry[LABEL_BITS-1:0];
    head_new.unlabeled = cq_entry[15] ? fc_value[fc_rd] : '0;
  end

  always_ff @(posedge clk) begin
    if (head_pop) head[0] <= head[1];
    if (head_push) begin
      if (head_count == 2'd0 || (head_count == 2'd1 && head_pop)) head[0] <= head_new;
      else head[1] <= head_new;
    end
  end

  assign close_valid = head_count != '0;
  assign close = head[0];

  // A row turn in progress may be adding closures, so it counts as a closure that waits.
  assign held_any = closing_any || e_turn || cq_count != '0 || outstanding != '0;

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
    else blobs_open <= |alive_prev || |alive_cur || |in_use || closing_any || fe_pending;
  end

  assign idle = !t_valid && !a_valid && !b_valid && !c_valid && !d_valid && !e_set && !e_merge &&
                !e_turn && !mom_valid && !j_busy && !blobs_open && !eq_wr_en && !w_en && !tw_q &&
                cq_count == '0 && !cq_wr_en;

  // checks
  /* verilator lint_off SYNCASYNCNET */
  a_alloc_scan: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) lo_found == hi_found);
  a_bist_idle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $rose(bist_hold) |-> idle);
  a_free_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) free_valid |-> (in_use[free_label] && outstanding != '0));
  a_queue_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) cq_count <= 10'(QUEUE_ENTRIES));
  a_rows_ahead: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) rows_ahead != 2'd3);
  a_payload_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) j_emit |-> 3'(pq_wr - pq_rd) <= 3'd6);
  /* verilator lint_on SYNCASYNCNET */

endmodule
